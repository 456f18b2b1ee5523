{
  "top": "ire_project",
  "files": [
    "build/a1/tree/rtl/ire_project_control.sv",
    "build/a1/tree/rtl/ire_clock_gate.sv",
    "build/a1/tree/rtl/ire_staging.sv",
    "build/a1/tree/rtl/ire_sram_256x64.sv",
    "build/a1/tree/rtl/ire_project_lane.sv",
    "build/a1/tree/rtl/ire_project_array.sv",
    "build/a1/tree/rtl/ire_sram_256x128.sv",
    "build/a1/tree/rtl/ire_residual.sv",
    "build/a1/tree/rtl/ire_requant.sv",
    "build/a1/tree/rtl/ire_output_requant.sv",
    "build/a1/tree/rtl/ire_project.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8928,
      "target_ns": 0.8928
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "ire_tb",
    "files": [
      "build/a1/tree/rtl/ire_reset_sync.sv",
      "build/a1/tree/rtl/ire_sync2.sv",
      "build/a1/tree/rtl/ire_ahb_regs.sv",
      "build/a1/tree/rtl/ire_core_control.sv",
      "build/a1/tree/rtl/ire_stream_in.sv",
      "build/a1/tree/rtl/ire_fill.sv",
      "build/a1/tree/rtl/ire_broadcast.sv",
      "build/a1/tree/rtl/ire_residual_read.sv",
      "build/a1/tree/rtl/ire_result_buffer.sv",
      "build/a1/tree/rtl/ire_slice_input.sv",
      "build/a1/tree/rtl/ire_fill_control.sv",
      "build/a1/tree/rtl/ire_expand_params.sv",
      "build/a1/tree/rtl/ire_expand_lane.sv",
      "build/a1/tree/rtl/ire_expand_array.sv",
      "build/a1/tree/rtl/ire_bank_conflict.sv",
      "build/a1/tree/rtl/ire_bank_arbiter.sv",
      "build/a1/tree/rtl/ire_regfile_128x64.sv",
      "build/a1/tree/rtl/ire_depthwise_control.sv",
      "build/a1/tree/rtl/ire_window_buffer.sv",
      "build/a1/tree/rtl/ire_sram_32x46.sv",
      "build/a1/tree/rtl/ire_depthwise_array.sv",
      "build/a1/tree/rtl/ire_slice.sv",
      "build/a1/tree/rtl/ire_top.sv",
      "build/a1/tree/tb/ire_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/a1/tree/tests/cases"
    ],
    "instance": "dut.u_project",
    "plusargs": [
      "+test=workload +cases=build/a1/tree/tests/cases/",
      "+test=relu6_pad +cases=build/a1/tree/tests/cases/",
      "+test=shapes +cases=build/a1/tree/tests/cases/",
      "+test=stalls +seed=1 +cases=build/a1/tree/tests/cases/",
      "+test=stalls +seed=2 +cases=build/a1/tree/tests/cases/",
      "+test=core_reset +blocks=1 +cases=build/a1/tree/tests/cases/",
      "+test=core_reset +blocks=2 +cases=build/a1/tree/tests/cases/",
      "+test=ahb_reset +blocks=1 +cases=build/a1/tree/tests/cases/",
      "+test=ahb_reset +blocks=2 +cases=build/a1/tree/tests/cases/",
      "+test=ahb_errors +cases=build/a1/tree/tests/cases/",
      "+test=bad_shape +cases=build/a1/tree/tests/cases/",
      "+test=reset_races +cases=build/a1/tree/tests/cases/"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ire_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ire_project/config.mk",
    "sdc": [
      "constraints/ire_project.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
