{
  "top": "ire_slice",
  "files": [
    "rtl/ire_clock_gate.sv",
    "rtl/ire_slice_input.sv",
    "rtl/ire_fill_control.sv",
    "rtl/ire_sram_256x64.sv",
    "rtl/ire_expand_params.sv",
    "rtl/ire_expand_lane.sv",
    "rtl/ire_requant.sv",
    "rtl/ire_expand_array.sv",
    "rtl/ire_bank_conflict.sv",
    "rtl/ire_bank_arbiter.sv",
    "rtl/ire_regfile_128x64.sv",
    "rtl/ire_depthwise_control.sv",
    "rtl/ire_window_buffer.sv",
    "rtl/ire_sram_32x46.sv",
    "rtl/ire_depthwise_array.sv",
    "rtl/ire_slice.sv"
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
      "rtl/ire_reset_sync.sv",
      "rtl/ire_sync2.sv",
      "rtl/ire_ahb_regs.sv",
      "rtl/ire_core_control.sv",
      "rtl/ire_stream_in.sv",
      "rtl/ire_fill.sv",
      "rtl/ire_sram_256x128.sv",
      "rtl/ire_broadcast.sv",
      "rtl/ire_residual_read.sv",
      "rtl/ire_result_buffer.sv",
      "rtl/ire_project_control.sv",
      "rtl/ire_staging.sv",
      "rtl/ire_project_lane.sv",
      "rtl/ire_project_array.sv",
      "rtl/ire_residual.sv",
      "rtl/ire_output_requant.sv",
      "rtl/ire_project.sv",
      "rtl/ire_top.sv",
      "tb/ire_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=relu6_pad",
      "+test=shapes",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=core_reset +blocks=1",
      "+test=core_reset +blocks=2",
      "+test=ahb_reset +blocks=1",
      "+test=ahb_reset +blocks=2",
      "+test=ahb_errors",
      "+test=bad_shape",
      "+test=reset_races"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ire_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/ire_slice/config.mk",
    "sdc": [
      "constraints/ire_slice.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
