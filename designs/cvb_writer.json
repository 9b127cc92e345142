{
  "top": "cvb_writer",
  "files": [
    "rtl/cvb_pkg.sv",
    "rtl/cvb_clock_gate.sv",
    "rtl/cvb_reset_stage.sv",
    "rtl/cvb_sram_cost.sv",
    "rtl/cvb_writer_input.sv",
    "rtl/cvb_writer_bank.sv",
    "rtl/cvb_writer_control.sv",
    "rtl/cvb_writer_reader.sv",
    "rtl/cvb_writer_output.sv",
    "rtl/cvb_writer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cvb_writer_tb",
    "files": [
      "tb/cvb_writer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=stream +seed=1",
      "+test=queues +seed=1",
      "+test=queues +seed=2",
      "+test=release +seed=1",
      "+test=resets +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/cvb_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cvb_writer/config.mk",
    "sdc": [
      "constraints/cvb_writer_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
