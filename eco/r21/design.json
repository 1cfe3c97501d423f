{
  "top": "quetzal_dts",
  "files": [
    "build/r21/src/rtl/sync_cell.sv",
    "build/r21/src/rtl/reset_sync.sv",
    "build/r21/src/rtl/clock_gate.sv",
    "build/r21/src/rtl/clock_mux.sv",
    "build/r21/src/rtl/clock_div2.sv",
    "build/r21/src/rtl/reset_ctrl.sv",
    "build/r21/src/rtl/axi_regs.sv",
    "build/r21/src/rtl/lane_write.sv",
    "build/r21/src/rtl/lane_read.sv",
    "build/r21/src/rtl/deskew.sv",
    "build/r21/src/rtl/nco_table.sv",
    "build/r21/src/rtl/nco_mixer.sv",
    "build/r21/src/rtl/split_adder.sv",
    "build/r21/src/rtl/farrow_tap.sv",
    "build/r21/src/rtl/resampler.sv",
    "build/r21/src/rtl/frame_queue.sv",
    "build/r21/src/rtl/detector.sv",
    "build/r21/src/rtl/crossbar.sv",
    "build/r21/src/rtl/acc_ram.sv",
    "build/r21/src/rtl/acc_bank.sv",
    "build/r21/src/rtl/spectrum_out.sv",
    "build/r21/src/rtl/accumulator.sv",
    "build/r21/src/rtl/quetzal_dts.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "lane_clk0",
      "period_ns": 3.5556,
      "target_ns": 3.5556
    },
    {
      "port": "lane_clk1",
      "period_ns": 3.5556,
      "target_ns": 3.5556
    },
    {
      "port": "lane_clk2",
      "period_ns": 3.5556,
      "target_ns": 3.5556
    },
    {
      "port": "lane_clk3",
      "period_ns": 3.5556,
      "target_ns": 3.5556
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
      "build/r21/src/tb/models/INVx1_ASAP7_75t_R.sv",
      "build/r21/src/tb/models/AO22x1_ASAP7_75t_R.sv",
      "build/r21/src/tb/models/ICGx1_ASAP7_75t_R.sv",
      "build/r21/src/tb/models/fakeram7_2048x39.sv",
      "build/r21/src/tb/dts_ref_pkg.sv",
      "build/r21/src/tb/dts_logs_pkg.sv",
      "build/r21/src/tb/lane_source.sv",
      "build/r21/src/tb/axi_master.sv",
      "build/r21/src/tb/fft_standin.sv",
      "build/r21/src/tb/quetzal_dts_tb.sv"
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
    "config": "flow/quetzal_dts_21/setup.tcl",
    "sdc": [
      "build/eco/src/constraints/func.sdc"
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
