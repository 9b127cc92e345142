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
    "top": "cvb_tb",
    "files": [
      "rtl/cvb_tile_unit.sv",
      "rtl/cvb_tile.sv",
      "rtl/cvb_sram_line.sv",
      "rtl/cvb_line_memory.sv",
      "rtl/cvb_parser.sv",
      "rtl/cvb_sequencer.sv",
      "rtl/cvb_launch.sv",
      "rtl/cvb.sv",
      "tb/cvb_model_pkg.sv",
      "tb/cvb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "instance": "dut.u_writer",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=1",
      "+test=reset +seed=1",
      "+test=stall_reset +seed=1",
      "+test=config +seed=1",
      "+test=offset +seed=1",
      "+test=narrow +seed=1",
      "+test=slow_reader +seed=1",
      "+test=malformed +seed=1",
      "+test=odd +seed=1",
      "+test=random +seed=1",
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
