{
  "top": "quetzal_dts",
  "files": [
    "build/eco/src/rtl/sync_cell.sv",
    "build/eco/src/rtl/reset_sync.sv",
    "build/eco/src/rtl/clock_gate.sv",
    "build/eco/src/rtl/clock_mux.sv",
    "build/eco/src/rtl/clock_div2.sv",
    "build/eco/src/rtl/reset_ctrl.sv",
    "build/eco/src/rtl/axi_regs.sv",
    "build/eco/src/rtl/lane_write.sv",
    "build/eco/src/rtl/lane_read.sv",
    "build/eco/src/rtl/deskew.sv",
    "build/eco/src/rtl/nco_table.sv",
    "build/eco/src/rtl/nco_mixer.sv",
    "build/eco/src/rtl/split_adder.sv",
    "build/eco/src/rtl/farrow_tap.sv",
    "build/eco/src/rtl/resampler.sv",
    "build/eco/src/rtl/frame_queue.sv",
    "build/eco/src/rtl/detector.sv",
    "build/eco/src/rtl/crossbar.sv",
    "build/eco/src/rtl/acc_ram.sv",
    "build/eco/src/rtl/acc_bank.sv",
    "build/eco/src/rtl/spectrum_out.sv",
    "build/eco/src/rtl/accumulator.sv",
    "build/eco/src/rtl/quetzal_dts.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.83333,
      "target_ns": 0.83333
    },
    {
      "port": "lane_clk0",
      "period_ns": 3.33333,
      "target_ns": 3.33333
    },
    {
      "port": "lane_clk1",
      "period_ns": 3.33333,
      "target_ns": 3.33333
    },
    {
      "port": "lane_clk2",
      "period_ns": 3.33333,
      "target_ns": 3.33333
    },
    {
      "port": "lane_clk3",
      "period_ns": 3.33333,
      "target_ns": 3.33333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "quetzal_dts_tb",
    "files": [
      "tb/models/INVx1_ASAP7_75t_R.sv",
      "tb/models/AO22x1_ASAP7_75t_R.sv",
      "tb/models/ICGx1_ASAP7_75t_R.sv",
      "tb/models/fakeram7_2048x39.sv",
      "tb/dts_ref_pkg.sv",
      "tb/dts_logs_pkg.sv",
      "tb/lane_source.sv",
      "tb/axi_master.sv",
      "tb/fft_standin.sv",
      "tb/quetzal_dts_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/model_config.hex",
      "tests/cases/model_groups.hex",
      "tests/cases/model_smp.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=axi_reset",
      "+test=resets",
      "+test=relink",
      "+test=commits",
      "+test=collisions",
      "+test=queue",
      "+test=midframe",
      "+test=model",
      "+test=test_mode",
      "+test=integration"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/quetzal_model.py",
  "macros": [
    "fakeram7_2048x39"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/quetzal_dts/setup.tcl",
    "sdc": [
      "build/grade1200/src/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
