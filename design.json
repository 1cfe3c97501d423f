{
  "top": "quetzal_dts",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_div2.sv",
    "rtl/reset_ctrl.sv",
    "rtl/axi_regs.sv",
    "rtl/lane_write.sv",
    "rtl/lane_read.sv",
    "rtl/deskew.sv",
    "rtl/nco_table.sv",
    "rtl/nco_mixer.sv",
    "rtl/split_adder.sv",
    "rtl/farrow_tap.sv",
    "rtl/resampler.sv",
    "rtl/frame_queue.sv",
    "rtl/detector.sv",
    "rtl/crossbar.sv",
    "rtl/acc_ram.sv",
    "rtl/acc_bank.sv",
    "rtl/spectrum_out.sv",
    "rtl/accumulator.sv",
    "rtl/quetzal_dts.sv"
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
      "constraints/func.sdc"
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
