{
  "top": "sic_top",
  "files": [
    "rtl/sic_ahb_slave.v",
    "rtl/sic_array.v",
    "rtl/sic_basis.v",
    "rtl/sic_bridge_core.v",
    "rtl/sic_bridge_fabric.v",
    "rtl/sic_bus_stages.v",
    "rtl/sic_cancel_path.v",
    "rtl/sic_capture.v",
    "rtl/sic_clock_gate.v",
    "rtl/sic_coefficient_banks.v",
    "rtl/sic_gram.v",
    "rtl/sic_input_stage.v",
    "rtl/sic_lane.v",
    "rtl/sic_lane_select.v",
    "rtl/sic_mac.v",
    "rtl/sic_multiplier.v",
    "rtl/sic_output_stage.v",
    "rtl/sic_refit.v",
    "rtl/sic_regfile_128x64.v",
    "rtl/sic_register_file.v",
    "rtl/sic_register_port.v",
    "rtl/sic_reset_sync.v",
    "rtl/sic_solver.v",
    "rtl/sic_solver_norm.v",
    "rtl/sic_solver_round.v",
    "rtl/sic_sram_256x128.v",
    "rtl/sic_sram_256x32.v",
    "rtl/sic_sync.v",
    "rtl/sic_term_generator.v",
    "rtl/sic_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sic_tb",
    "files": [
      "sim/ICGx1_ASAP7_75t_R.v",
      "sim/ICGx5_ASAP7_75t_R.v",
      "sim/fakeram7_256x32.v",
      "sim/fakeram_256x128.v",
      "sim/fakeregfile_128x64.v",
      "tb/sic_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=refit",
      "+test=partial",
      "+test=idle",
      "+test=stalls +seed=1",
      "+test=registers +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_fabric +seed=4",
      "+test=reset_both +seed=5",
      "+test=bus +seed=6",
      "+test=capture +seed=7",
      "+test=refit_repeat +seed=8"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/sic_model.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/sic_top.func.sdc"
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
