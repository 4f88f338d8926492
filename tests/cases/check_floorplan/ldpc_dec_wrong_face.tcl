# fails: orientation u_post_mem.u_bank0.u_macro
# The partition's settings with the first posterior strip turned to face
# west, away from its column: the placed layout no longer matches them.
source flow/levels/ldpc_dec.tcl
lset strips 0 3 west
