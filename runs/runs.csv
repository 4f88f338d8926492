run,date,commit,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc_count,cell_area_um2,utilization_pct
ldpc_dec-place-1,2026-12-23,2847218,ldpc_dec,place,-2.553,-21.478,-0.403,6140,,290210,58.9
ldpc_dec-place-2,2026-12-23,2847218,ldpc_dec,place,-1.694,,-0.433,3154,,286318,58.5
ldpc_dec-pdn-1,2026-12-23,c18e660,ldpc_dec,pdn,,,,,,,
ldpc_dec-place-3,2026-12-23,2847218,ldpc_dec,place,-2.066,,-0.656,0,,281034,57.4
ldpc_dec-place-4,2026-12-23,c18e660,ldpc_dec,place,0.188,0.000,-0.656,0,,282281,57.7
ldpc_dec-place-5,2026-12-23,749fbc0,ldpc_dec,place,0.718,0.000,-0.658,0,,282362,57.7
henan_rx-place-1,2026-12-23,d5df419,henan_rx,place,-2.603,0.000,-0.672,5369,,440041,37.5
henan_rx-place-2,2026-12-23,d5df419,henan_rx,place,0.140,0.000,-0.451,2450,,448269,43.7
henan_rx-place-3,2026-12-23,d5df419,henan_rx,place,,,-0.451,5901,,448269,43.7
henan_rx-place-4,2026-12-23,ca746c7,henan_rx,place,0.198,0.000,-0.451,0,,448269,43.7
henan_rx-place-5,2026-12-23,433149f,henan_rx,place,0.913,0.000,-0.649,0,,447095,45.9
henan_rx-place-6,2026-12-23,433149f,henan_rx,place,0.915,0.000,-0.652,0,,447081,45.9
henan_rx-place-7,2026-12-23,dce4f49,henan_rx,place,1.913,0.000,-0.563,0,,532880,53.9
henan_rx-cts-1,2026-12-23,dce4f49,henan_rx,cts,1.602,0.000,0.080,,,,
ldpc_dec-place-6,2026-12-24,cde8cfd,ldpc_dec,place,0.301,0.000,-0.654,0,,292743,58.1
ldpc_dec-cts-1,2026-12-24,17584c0,ldpc_dec,cts,0.031,0.000,0.051,,,,
ldpc_dec-groute-1,2026-12-24,17584c0,ldpc_dec,groute,-0.035,,,12,,,
ldpc_dec-groute-2,2026-12-24,cde8cfd,ldpc_dec,groute,-0.005,-0.005,0.011,0,,,
ldpc_dec-route-1,2026-12-24,cde8cfd,ldpc_dec,route,0.031,0.000,-0.073,0,0,,
ldpc_dec-eco-1,2026-12-24,fec7279,ldpc_dec,eco,0.035,0.000,0.029,,0,,
ldpc_dec-final-1,2026-12-24,fec7279,ldpc_dec,final,0.035,0.000,0.029,,0,353890,70.2
henan_rx-place-8,2026-12-24,5515510,henan_rx,place,1.872,0.000,-0.548,0,,532463,53.9
henan_rx-cts-2,2026-12-24,fec7279,henan_rx,cts,1.340,0.000,0.080,,,,
henan_rx-route-3,2026-12-24,fec7279,henan_rx,route,1.022,0.000,0.186,0,0,,
henan_rx-final-1,2026-12-24,fec7279,henan_rx,final,0.570,0.000,0.052,,0,,
ldpc_dec-cts-2,2026-12-24,c195e56,ldpc_dec,cts,0.030,0.000,0.049,,,,
ldpc_dec-route-2,2026-12-24,c195e56,ldpc_dec,route,-0.158,-0.241,-0.245,0,0,,
ldpc_dec-eco-2,2026-12-24,c195e56,ldpc_dec,eco,-0.035,-0.035,-0.027,,0,,
ldpc_dec-final-2,2026-12-24,c195e56,ldpc_dec,final,-0.035,-0.035,-0.027,,0,354245,70.3
ldpc_dec-eco-3,2026-12-24,a4e5f33,ldpc_dec,eco,0.377,0.000,0.030,,5,,
henan_rx-eco-1,2026-12-24,c195e56,henan_rx,eco,0.225,0.000,0.014,,0,,
henan_rx-eco-2,2026-12-24,a4e5f33,henan_rx,eco,0.208,0.000,0.034,,0,,
henan_rx-final-2,2026-12-24,a4e5f33,henan_rx,final,0.208,0.000,0.034,,0,,
ldpc_dec-eco-4,2026-12-24,409c4be,ldpc_dec,eco,0.402,0.000,0.016,,0,,
ldpc_dec-eco-5,2026-12-24,409c4be,ldpc_dec,eco,0.402,0.000,0.032,,1,,
ldpc_dec-final-3,2026-12-24,409c4be,ldpc_dec,final,0.402,0.000,0.016,,0,353973,70.2
henan_rx-eco-3,2026-12-24,8af042d,henan_rx,eco,0.208,0.000,0.034,,0,,
henan_rx-final-3,2026-12-24,8af042d,henan_rx,final,0.208,0.000,0.034,,0,,
henan_rx-final-4,2026-12-24,fd70777,henan_rx,final,0.208,0.000,0.034,,0,,
henan_rx-final-5,2026-12-24,f06cb88,henan_rx,final,0.208,0.000,0.034,,0,634090,
ldpc_dec-eco-6,2026-12-24,409c4be-dirty,ldpc_dec,eco,0.402,0.000,0.032,,1,,
henan_rx-eco-3t,2026-12-24,409c4be-dirty,henan_rx,eco,-0.082,-0.110,0.003,,0,,
ldpc_dec-eco-7,2026-12-24,f78e880,ldpc_dec,eco,0.408,0.000,0.026,,0,,
ldpc_dec-final-4,2026-12-24,f78e880,ldpc_dec,final,0.408,0.000,0.026,,0,353975,70.2
henan_rx-eco-4t,2026-12-24,e0fda28-dirty,henan_rx,eco,-2.778,-2.778,0.034,,0,,
henan_rx-eco-4,2026-12-24,f19db49,henan_rx,eco,0.208,0.000,0.034,,0,,
henan_rx-final-6,2026-12-25,f19db49,henan_rx,final,0.208,0.000,0.034,,0,634131,
henan_rx-place-9,2026-12-24,f19db49,henan_rx,place,1.379,0.000,-0.612,0,,532619,53.9
henan_rx-cts-3,2026-12-24,f19db49,henan_rx,cts,1.452,0.000,0.080,,,,
ldpc_dec-place-7,2026-12-25,c74d56a,ldpc_dec,place,0.254,0.000,-0.657,0,,294121,58.3
ldpc_dec-cts-3,2026-12-25,c74d56a,ldpc_dec,cts,-0.611,-0.611,0.050,,,,
ldpc_dec-groute-3,2026-12-25,c74d56a,ldpc_dec,groute,0.005,0.000,-0.092,0,,,
ldpc_dec-route-3,2026-12-25,c74d56a,ldpc_dec,route,0.224,0.000,-0.003,,0,,
ldpc_dec-eco-8,2026-12-25,c74d56a,ldpc_dec,eco,0.214,0.000,0.032,,0,,
ldpc_dec-final-5,2026-12-25,c74d56a,ldpc_dec,final,0.214,0.000,0.032,,0,356410,70.7
ldpc_dec-eco-8t,2026-12-25,c94d08f,ldpc_dec,eco,0.213,0.000,0.031,,0,,
henan_rx-place-10,2026-12-25,23fddcc,henan_rx,place,1.954,0.000,-0.639,0,,531117,53.7
henan_rx-cts-4,2026-12-25,23fddcc,henan_rx,cts,1.401,0.000,-0.764,,,,
henan_rx-route-4,2026-12-25,23fddcc,henan_rx,route,0.734,0.000,-0.259,0,0,,
henan_rx-eco-5,2026-12-25,23fddcc,henan_rx,eco,0.053,0.000,0.003,,0,,
henan_rx-final-7,2026-12-25,23fddcc,henan_rx,final,0.053,0.000,-0.035,,0,,
henan_rx-eco-5t,2026-12-25,5783738,henan_rx,eco,0.058,0.000,0.021,,0,,
ldpc_dec-eco-9,2026-12-25,6ad66f9,ldpc_dec,eco,0.084,0.000,0.036,,0,,
ldpc_dec-final-6,2026-12-25,6ad66f9,ldpc_dec,final,0.084,0.000,0.036,,0,356415,70.7
henan_rx-place-11,2026-12-25,6ad66f9,henan_rx,place,1.977,0.000,-0.643,0,,531127,53.7
henan_rx-cts-5,2026-12-25,6ad66f9,henan_rx,cts,1.377,0.000,-0.761,,,,
henan_rx-route-5,2026-12-25,6ad66f9,henan_rx,route,0.992,0.000,-0.138,0,0,,
henan_rx-eco-6,2026-12-25,6ad66f9,henan_rx,eco,0.161,0.000,0.036,,0,,
henan_rx-final-8,2026-12-25,6ad66f9,henan_rx,final,0.158,0.000,0.043,,0,,
henan_rx-place-12,2026-12-25,028f495,henan_rx,place,1.977,0.000,-0.643,0,,531127,53.7
henan_rx-cts-6s,2026-12-25,028f495,henan_rx,cts,1.377,0.000,-0.761,,,,
henan_rx-cts-6t,2026-12-25,67207df,henan_rx,cts,1.377,0.000,-0.761,,,,
henan_rx-cts-6,2026-12-25,67207df,henan_rx,cts,1.377,0.000,-0.761,,,,
henan_rx-route-6,2026-12-25,67207df,henan_rx,route,1.088,0.000,-0.184,0,0,,
henan_rx-eco-7,2026-12-25,b541b2b,henan_rx,eco,0.312,0.000,0.013,,0,,
henan_rx-final-9,2026-12-25,b541b2b,henan_rx,final,0.312,0.000,0.023,,0,,
ldpc_dec-diodes-1,2026-12-26,efb1aaf,ldpc_dec,diodes,,,,,0,,
ldpc_dec-diodes-2,2026-12-26,efb1aaf,ldpc_dec,diodes,,,,,0,,
ldpc_dec-diodes-3,2026-12-26,0461247,ldpc_dec,diodes,,,,,0,,
ldpc_dec-final-7,2026-12-26,0461247,ldpc_dec,final,0.069,0.000,0.036,,0,357313,70.9
henan_rx-place-13,2026-12-26,0461247,henan_rx,place,1.860,0.000,-0.642,0,,531948,53.8
henan_rx-cts-7,2026-12-26,0461247,henan_rx,cts,1.090,0.000,-0.777,,,,
henan_rx-route-7,2026-12-26,0461247,henan_rx,route,0.655,0.000,-0.166,0,0,,
henan_rx-eco-8,2026-12-26,0461247,henan_rx,eco,0.368,0.000,0.050,,0,,
henan_rx-loads-1,2026-12-26,ca4ddbf,henan_rx,loads,,,,,,,
henan_rx-loads-2,2026-12-26,5ecc506,henan_rx,loads,,,,,,,
henan_rx-loads-3,2026-12-26,ff98221,henan_rx,loads,,,,,,,
henan_rx-loads-4,2026-12-26,e7fe003,henan_rx,loads,0.367,0.000,0.050,,0,,
henan_rx-final-10t,2026-12-26,e7fe003,henan_rx,final,0.367,0.000,0.050,,0,,
henan_rx-loads-5,2026-12-26,9e8f6d8,henan_rx,loads,0.365,0.000,-0.011,,0,,
henan_rx-loads-6,2026-12-26,af11d27,henan_rx,loads,0.365,0.000,-0.011,,0,,
henan_rx-loads-7,2026-12-26,d0c7cf3,henan_rx,loads,0.364,0.000,0.050,,0,,
henan_rx-final-10,2026-12-26,d0c7cf3,henan_rx,final,0.364,0.000,0.050,,0,,
henan_rx-place-14,2026-12-26,15a4e6d,henan_rx,place,1.014,0.000,-0.620,0,,531753,53.0
henan_rx-cts-8,2026-12-26,15a4e6d,henan_rx,cts,1.075,0.000,-0.813,,,,
henan_rx-route-8,2026-12-26,15a4e6d,henan_rx,route,0.767,0.000,-0.119,0,0,,
henan_rx-eco-9,2026-12-26,15a4e6d,henan_rx,eco,0.223,0.000,0.025,,0,,
henan_rx-loads-8,2026-12-26,15a4e6d,henan_rx,loads,0.223,0.000,0.051,,0,,
henan_rx-antenna-1,2026-12-26,90e511e,henan_rx,antenna,0.223,0.000,0.051,,0,,
henan_rx-antenna-2,2026-12-26,fabb2ca,henan_rx,antenna,0.223,0.000,0.051,,0,,
henan_rx-final-11,2026-12-26,fabb2ca,henan_rx,final,0.223,0.000,0.051,,0,,
henan_rx-place-15,2026-12-26,370e535,henan_rx,place,1.860,0.000,-0.642,0,,531948,53.8
henan_rx-cts-9,2026-12-26,370e535,henan_rx,cts,1.090,0.000,-0.777,,,,
henan_rx-route-9,2026-12-26,370e535,henan_rx,route,0.655,0.000,-0.166,0,0,,
henan_rx-eco-10,2026-12-26,370e535,henan_rx,eco,0.155,0.000,-0.013,,0,,
henan_rx-eco-11,2026-12-26,03fc9c5,henan_rx,eco,0.171,0.000,-0.009,,0,,
henan_rx-loads-9,2026-12-26,03fc9c5,henan_rx,loads,0.171,0.000,0.052,,0,,
henan_rx-antenna-3,2026-12-26,bbe2182,henan_rx,antenna,0.172,0.000,0.052,,0,,
henan_rx-final-12,2026-12-26,bbe2182,henan_rx,final,0.172,0.000,0.052,,0,,
ldpc_dec-place-8,2026-12-27,d911c28,ldpc_dec,place,0.109,0.000,-0.657,0,,294546,58.4
ldpc_dec-cts-4,2026-12-27,d911c28,ldpc_dec,cts,0.355,0.000,0.050,,,,
ldpc_dec-groute-4,2026-12-27,d911c28,ldpc_dec,groute,0.021,0.000,0.044,0,,,
ldpc_dec-route-4,2026-12-27,d911c28,ldpc_dec,route,-0.355,-1.848,0.009,,0,,
ldpc_dec-eco-10,2026-12-27,d911c28,ldpc_dec,eco,0.882,0.000,0.025,,0,,
ldpc_dec-final-8,2026-12-27,d911c28,ldpc_dec,final,0.882,0.000,0.025,,0,332819,66.0
ldpc_dec-eco-11,2026-12-27,50943c3,ldpc_dec,eco,0.883,0.000,0.057,,0,,
ldpc_dec-final-9,2026-12-27,50943c3,ldpc_dec,final,0.883,0.000,0.057,,0,334414,66.3
henan_rx-place-16,2026-12-27,8d6bdca,henan_rx,place,1.485,0.000,-0.616,0,,531271,53.8
henan_rx-cts-10,2026-12-27,8d6bdca,henan_rx,cts,0.141,0.000,-0.101,,,,
henan_rx-route-10,2026-12-27,8d6bdca,henan_rx,route,-0.113,,-0.349,0,,,
henan_rx-cts-11,2026-12-27,03bef4c,henan_rx,cts,1.220,0.000,-0.014,,,,
henan_rx-route-11,2026-12-27,03bef4c,henan_rx,route,0.701,,-0.124,0,,,
henan_rx-cts-12,2026-12-27,6068f28,henan_rx,cts,1.220,0.000,-0.047,,,,
ldpc_dec-place-9,2026-12-27,4bfca27,ldpc_dec,place,0.109,0.000,-0.657,0,,294546,58.4
ldpc_dec-cts-5,2026-12-27,4bfca27,ldpc_dec,cts,0.355,0.000,0.050,,,,
ldpc_dec-groute-5,2026-12-27,4bfca27,ldpc_dec,groute,0.021,0.000,0.044,0,,,
ldpc_dec-route-5,2026-12-27,4bfca27,ldpc_dec,route,-0.355,-1.848,0.009,,0,,
ldpc_dec-eco-12,2026-12-27,4bfca27,ldpc_dec,eco,0.883,0.000,0.057,,0,,
ldpc_dec-final-10,2026-12-27,4bfca27,ldpc_dec,final,0.883,0.000,0.057,,0,334414,66.3
henan_rx-place-17,2026-12-27,842edb1,henan_rx,place,1.287,0.000,-0.657,0,,529705,53.6
henan_rx-cts-13,2026-12-27,842edb1,henan_rx,cts,1.273,0.000,0.022,,,,
henan_rx-cts-14,2026-12-27,0005942,henan_rx,cts,1.273,0.000,-0.017,,,,
henan_rx-route-12,2026-12-27,0005942,henan_rx,route,0.743,,-0.026,0,0,,
henan_rx-eco-13,2026-12-27,0005942,henan_rx,eco,0.293,0.000,-0.115,,0,,
henan_rx-shift-hold-1,2026-12-27,0ee3c00,henan_rx,shift_hold,1.606,0.000,0.015,,0,,
henan_rx-loads-10,2026-12-27,0ee3c00,henan_rx,loads,0.293,0.000,0.035,,0,,
henan_rx-antenna-4,2026-12-27,0ee3c00,henan_rx,antenna,,,,,,,
henan_rx-shift-hold-2,2026-12-27,fda6b5b,henan_rx,shift_hold,1.606,0.000,0.015,,0,,
henan_rx-loads-11,2026-12-27,fda6b5b,henan_rx,loads,0.293,0.000,0.035,,0,,
henan_rx-antenna-5,2026-12-27,fda6b5b,henan_rx,antenna,0.295,0.000,0.035,,0,,
henan_rx-final-13,2026-12-27,fda6b5b,henan_rx,final,0.295,0.000,0.035,,0,,
henan_rx-shift-hold-3,2026-12-28,39ce6ce,henan_rx,shift_hold,1.606,0.000,0.015,,0,,
henan_rx-port-hold-1,2026-12-28,39ce6ce,henan_rx,port_hold,0.293,0.000,0.035,,0,,
henan_rx-loads-12,2026-12-28,39ce6ce,henan_rx,loads,0.293,0.000,0.035,,0,,
henan_rx-antenna-6,2026-12-28,39ce6ce,henan_rx,antenna,0.295,0.000,0.035,,0,,
henan_rx-final-14,2026-12-28,39ce6ce,henan_rx,final,0.295,0.000,0.035,,0,,
henan_rx-cts-15t,2026-12-28,f75b42a,henan_rx,cts,1.273,0.000,-0.041,,,,
henan_rx-route-13t,2026-12-28,f75b42a,henan_rx,route,0.747,,-0.029,0,0,,
henan_rx-eco-14t,2026-12-28,f75b42a,henan_rx,eco,0.542,0.000,0.011,,0,,
henan_rx-shift-hold-4t,2026-12-28,f75b42a,henan_rx,shift_hold,1.557,0.000,0.042,,0,,
henan_rx-port-hold-2t,2026-12-28,f75b42a,henan_rx,port_hold,0.536,0.000,0.041,,0,,
henan_rx-loads-13t,2026-12-28,f75b42a,henan_rx,loads,0.536,0.000,0.041,,0,,
henan_rx-antenna-7t,2026-12-28,f75b42a,henan_rx,antenna,0.535,0.000,0.042,,0,,
henan_rx-final-15t,2026-12-28,f75b42a,henan_rx,final,0.535,0.000,0.042,,0,,
henan_rx-shift-hold-5,2026-12-28,b43e2e8,henan_rx,shift_hold,1.606,0.000,0.015,,0,,
henan_rx-port-hold-3,2026-12-28,b43e2e8,henan_rx,port_hold,0.293,0.000,0.035,,0,,
henan_rx-loads-14,2026-12-28,b43e2e8,henan_rx,loads,0.293,0.000,0.035,,0,,
henan_rx-antenna-8,2026-12-28,b43e2e8,henan_rx,antenna,0.295,0.000,0.035,,0,,
henan_rx-final-16,2026-12-28,b43e2e8,henan_rx,final,0.295,0.000,0.035,,0,,
ldpc_dec-place-10,2026-12-28,07d90b7,ldpc_dec,place,0.629,0.000,-0.658,0,,294096,58.3
ldpc_dec-cts-6,2026-12-28,07d90b7,ldpc_dec,cts,0.170,0.000,0.050,,,,
ldpc_dec-groute-6,2026-12-28,07d90b7,ldpc_dec,groute,0.095,0.000,-0.017,0,,,
ldpc_dec-route-6,2026-12-28,07d90b7,ldpc_dec,route,0.740,0.000,0.020,,0,,
ldpc_dec-eco-13,2026-12-28,07d90b7,ldpc_dec,eco,0.253,0.000,0.067,,0,,
ldpc_dec-final-11,2026-12-28,07d90b7,ldpc_dec,final,0.253,0.000,0.067,,0,332277,65.9
henan_rx-place-18s,2026-12-28,c798e8b,henan_rx,place,1.038,0.000,-0.657,0,,529213,53.6
henan_rx-cts-16s,2026-12-28,c798e8b,henan_rx,cts,1.122,0.000,-0.995,,,,
henan_rx-route-14s,2026-12-28,c798e8b,henan_rx,route,0.744,,-0.106,0,0,,
henan_rx-eco-15s,2026-12-28,c798e8b,henan_rx,eco,0.616,0.000,0.019,,0,,
henan_rx-shift-hold-6s,2026-12-28,c798e8b,henan_rx,shift_hold,0.535,0.000,0.051,,0,,
henan_rx-port-hold-4s,2026-12-28,c798e8b,henan_rx,port_hold,0.616,0.000,0.046,,0,,
henan_rx-loads-15s,2026-12-28,c798e8b,henan_rx,loads,0.616,0.000,0.046,,0,,
ldpc_dec-eco-14,2026-12-28,2a407d7,ldpc_dec,eco,0.236,0.000,0.070,,0,,
ldpc_dec-final-12,2026-12-28,2a407d7,ldpc_dec,final,0.236,0.000,0.070,,0,332255,65.9
henan_rx-place-18,2026-12-28,2a407d7,henan_rx,place,1.016,0.000,-0.643,0,,529262,53.6
henan_rx-cts-16,2026-12-28,2a407d7,henan_rx,cts,0.941,0.000,-0.896,,,,
henan_rx-route-14,2026-12-28,2a407d7,henan_rx,route,0.519,,-0.017,0,0,,
henan_rx-eco-15,2026-12-28,2a407d7,henan_rx,eco,0.524,0.000,0.041,,0,,
henan_rx-shift-hold-6,2026-12-28,2a407d7,henan_rx,shift_hold,1.634,0.000,0.053,,0,,
henan_rx-port-hold-4,2026-12-28,2a407d7,henan_rx,port_hold,0.524,0.000,0.042,,0,,
henan_rx-loads-15,2026-12-28,2a407d7,henan_rx,loads,0.524,0.000,0.042,,0,,
henan_rx-antenna-9,2026-12-28,2a407d7,henan_rx,antenna,0.525,0.000,0.042,,0,,
henan_rx-final-17,2026-12-28,2a407d7,henan_rx,final,0.525,0.000,0.042,,0,,
henan_rx-place-19t,2026-12-28,738cbe8,henan_rx,place,1.016,0.000,-0.643,0,,529262,53.6
henan_rx-place-19,2026-12-28,dc67e6a,henan_rx,place,1.016,0.000,-0.643,0,,529262,53.6
henan_rx-cts-17,2026-12-28,dc67e6a,henan_rx,cts,0.941,0.000,-0.896,,,,
henan_rx-route-15,2026-12-28,dc67e6a,henan_rx,route,0.519,,-0.017,0,0,,
henan_rx-eco-16,2026-12-28,dc67e6a,henan_rx,eco,0.570,0.000,0.005,,0,,
henan_rx-shift-hold-7,2026-12-28,dc67e6a,henan_rx,shift_hold,1.426,0.000,0.050,,0,,
henan_rx-port-hold-5,2026-12-28,dc67e6a,henan_rx,port_hold,0.571,0.000,0.050,,0,,
henan_rx-loads-16,2026-12-28,dc67e6a,henan_rx,loads,0.571,0.000,0.050,,0,,
henan_rx-antenna-10,2026-12-28,dc67e6a,henan_rx,antenna,0.569,0.000,0.049,,0,,
henan_rx-final-18,2026-12-28,dc67e6a,henan_rx,final,0.569,0.000,0.049,,0,,
ldpc_dec-place-11,2026-12-29,0b87613,ldpc_dec,place,0.629,0.000,-0.658,0,,294096,58.3
ldpc_dec-eco-15,2026-12-29,0b87613,ldpc_dec,eco,0.236,0.000,0.070,,0,,
ldpc_dec-final-13,2026-12-29,0b87613,ldpc_dec,final,0.236,0.000,0.070,,0,332255,65.9
henan_rx-place-20,2026-12-29,1e69642,henan_rx,place,1.016,0.000,-0.643,0,,529262,53.6
henan_rx-cts-18,2026-12-29,1e69642,henan_rx,cts,0.941,0.000,-0.896,,,,
henan_rx-route-16,2026-12-29,1e69642,henan_rx,route,0.519,,-0.017,0,0,,
henan_rx-eco-17,2026-12-29,1e69642,henan_rx,eco,0.562,0.000,0.050,,0,,
henan_rx-shift-hold-8,2026-12-29,1e69642,henan_rx,shift_hold,1.409,0.000,0.050,,0,,
henan_rx-port-hold-6,2026-12-29,1e69642,henan_rx,port_hold,0.562,0.000,0.050,,0,,
henan_rx-loads-17,2026-12-29,1e69642,henan_rx,loads,0.562,0.000,0.050,,0,,
henan_rx-antenna-11,2026-12-29,1e69642,henan_rx,antenna,0.560,0.000,0.050,,0,,
henan_rx-final-19,2026-12-29,1e69642,henan_rx,final,0.560,0.000,0.050,,0,,
