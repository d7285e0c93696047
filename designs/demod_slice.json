{
  "top": "demod_slice",
  "files": [
    "rtl/demod_pkg.sv",
    "rtl/sram_512x64.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/sync_2ff.sv",
    "rtl/slice_framer.sv",
    "rtl/slice_input.sv",
    "rtl/slice_reader.sv",
    "rtl/seg_sched.sv",
    "rtl/ctx_ctrl.sv",
    "rtl/dfe_lane.sv",
    "rtl/dfe_tap_file.sv",
    "rtl/dfe_slicer.sv",
    "rtl/dfe_training.sv",
    "rtl/dfe_core.sv",
    "rtl/trellis_dec.sv",
    "rtl/byte_pack.sv",
    "rtl/deinterleaver.sv",
    "rtl/mbist_collar.sv",
    "rtl/slice_restart.sv",
    "rtl/demod_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "demod_tb",
    "files": [
      "rtl/input_dist.sv",
      "rtl/ahb_regs.sv",
      "rtl/cfg_sync.sv",
      "rtl/store_latch.sv",
      "rtl/merge_fifo.sv",
      "rtl/byte_merge.sv",
      "rtl/mbist_ctrl.sv",
      "rtl/top_counters.sv",
      "rtl/top_reset_ctrl.sv",
      "rtl/demod.sv",
      "model/vsb_tx_pkg.sv",
      "model/demod_model_pkg.sv",
      "tb/demod_tb_pkg.sv",
      "tb/ram_model.sv",
      "tb/demod_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=multipath",
      "+test=registers,first_access",
      "+test=mbist",
      "+test=mbist_faults",
      "+test=backpressure",
      "+test=input_overflow",
      "+test=partner",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=early_sync",
      "+test=bist_drain"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/demod_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/demod_slice/config.mk",
    "sdc": [
      "constraints/demod_slice_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
