{
  "top": "henan_rx",
  "files": [
    "rtl/lib/clock_gate.sv",
    "rtl/lib/clock_mux.sv",
    "rtl/lib/reset_sync.sv",
    "rtl/lib/sync_bit.sv",
    "rtl/lib/sram_1p_512x64.sv",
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
    "rtl/ldpc_dec/ldpc_dec.sv",
    "rtl/top/rx_input.sv",
    "rtl/top/sample_ring.sv",
    "rtl/top/acq_lane.sv",
    "rtl/top/acq_snapshot.sv",
    "rtl/top/acq_decide.sv",
    "rtl/top/acq_search.sv",
    "rtl/top/demod_cordic.sv",
    "rtl/top/demod_tracker.sv",
    "rtl/top/demod_corrections.sv",
    "rtl/top/demod_llr.sv",
    "rtl/top/demod_slots.sv",
    "rtl/top/demod_engine.sv",
    "rtl/top/burst_demod.sv",
    "rtl/top/dispatcher.sv",
    "rtl/top/crc_check.sv",
    "rtl/top/tx_output.sv",
    "rtl/top/apb_sync.sv",
    "rtl/top/apb_regs.sv",
    "rtl/top/mbist_ctrl.sv",
    "rtl/top/jtag_tap.sv",
    "rtl/top/henan_rx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.765625,
      "target_ns": 9.765625
    },
    {
      "port": "apb_pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "jtag_tck",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "jtag_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "henan_rx_tb",
    "files": [
      "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v",
      "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
      "tb/models/RM_IHPSG13_2P_1024x32_c2_bm_bist.v",
      "tb/henan_rx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/henan_rx"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=one_satellite",
      "+test=alignment",
      "+test=mbist_clean",
      "+test=mbist_fault +sram_fault=u_dec2.u_rec_mem.u_bank +sram_fault_addr=700 +sram_fault_set=00000100 +expect_fail=13",
      "+test=mbist_fault +sram_fault=u_dec1.u_post_mem.u_bank1 +sram_fault_addr=300 +sram_fault_clear=00010000 +expect_fail=7",
      "+test=mbist_fault +sram_fault=u_sample_ring.g_sram[1].u_sram +sram_fault_addr=77 +sram_fault_set=00000001 +expect_fail=1",
      "+test=mbist_abort +seed=4",
      "+test=resets +seed=7",
      "+test=reset_crossing +seed=11",
      "+test=pool"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/henan",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_1024x32_c2_bm_bist",
    "ldpc_dec"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/henan_rx/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
