{
  "top": "pdec_engine",
  "files": [
    "rtl/pdec_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_chan.sv",
    "rtl/sram_psum.sv",
    "rtl/sram_surv.sv",
    "rtl/crc_chk.sv",
    "rtl/ctx_ctrl.sv",
    "rtl/eng_c0_rom.sv",
    "rtl/eng_column_rom.sv",
    "rtl/eng_input.sv",
    "rtl/eng_pattern_rom.sv",
    "rtl/eng_reset_stage.sv",
    "rtl/eng_result.sv",
    "rtl/fg_lanes.sv",
    "rtl/pm_sel.sv",
    "rtl/psum.sv",
    "rtl/ptr_xbar.sv",
    "rtl/surv_tb.sv",
    "rtl/pdec_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pdec_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/top_dispatch.sv",
      "rtl/top_ingress.sv",
      "rtl/top_merger.sv",
      "rtl/top_reset.sv",
      "rtl/reset_bypass.sv",
      "rtl/top_reset_stage.sv",
      "rtl/top_result_buffer.sv",
      "rtl/top_spine.sv",
      "rtl/pdec_top.sv",
      "tb/pdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "instance": "dut.u_engine_0",
    "plusargs": [
      "+test=smoke +seed=1",
      "+test=workload",
      "+test=mixed_n +seed=2",
      "+test=cfg_change +seed=3",
      "+test=reset_mid +seed=4",
      "+test=hold_out",
      "+test=malformed +seed=5",
      "+test=early_term +seed=6",
      "+test=random_mix +seed=7",
      "+test=tables +seed=9",
      "+test=list +seed=8",
      "+test=hold_out +test_mode=1 +sweep=reset_sweep"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pdec_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_64x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pdec_engine_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
