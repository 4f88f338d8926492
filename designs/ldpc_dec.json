{
  "top": "ldpc_dec",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sram_2p_512x32.sv",
    "rtl/lib/sram_2p_1024x32.sv",
    "rtl/ldpc_dec/ldpc_schedule_rom.sv",
    "rtl/ldpc_dec/ldpc_bist_collar.sv",
    "rtl/ldpc_dec/ldpc_post_mem.sv",
    "rtl/ldpc_dec/ldpc_rec_mem.sv",
    "rtl/ldpc_dec/ldpc_rotator.sv",
    "rtl/ldpc_dec/ldpc_cnu.sv",
    "rtl/ldpc_dec/ldpc_datapath.sv",
    "rtl/ldpc_dec/ldpc_control.sv",
    "rtl/ldpc_dec/ldpc_drain.sv",
    "rtl/ldpc_dec/ldpc_dec.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 9.765625, "target_ns": 9.765625}],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "ldpc_dec_tb",
    "files": [
      "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
      "tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
      "tb/ldpc_dec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/ldpc_dec/llr.hex",
      "tests/cases/ldpc_dec/decoded_full.hex",
      "tests/cases/ldpc_dec/decoded_early.hex",
      "tests/cases/ldpc_dec/decoded_short.hex",
      "tests/cases/ldpc_dec/decoded_single.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=early_stop",
      "+test=backpressure +seed=3",
      "+test=max_iter +seed=5",
      "+test=mbist_clean",
      "+test=mbist_fault +sram_fault=u_post_mem.u_bank1 +sram_fault_addr=300 +sram_fault_clear=00000001 +expect_fail=2 +expect_lower=0",
      "+test=mbist_fault +sram_fault=u_rec_mem.u_bank +sram_fault_addr=700 +sram_fault_set=00000100 +expect_fail=8 +expect_lower=0",
      "+test=mbist_fault +sram_fault=u_post_mem.u_bank0,u_post_mem.u_bank2 +sram_fault_set=80000000 +expect_fail=5 +expect_lower=5",
      "+test=bist_abort",
      "+test=reset",
      "+test=idle"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/henan/ldpc.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_1024x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": null, "sdc": ["constraints/ldpc_dec/func.sdc"]},
  "goal": {"figure": "bench_codeword_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
