{
  "top": "jackdaw_prc",
  "files": [
    "rtl/prc_clock_gate.sv",
    "rtl/prc_sync.sv",
    "rtl/prc_reset.sv",
    "rtl/prc_sram_sp.sv",
    "rtl/prc_sram_2p.sv",
    "rtl/prc_page_buffer.sv",
    "rtl/prc_ingest.sv",
    "rtl/prc_sequencer.sv",
    "rtl/prc_word_class.sv",
    "rtl/prc_classify_lane.sv",
    "rtl/prc_classify.sv",
    "rtl/prc_count_bank.sv",
    "rtl/prc_code_builder.sv",
    "rtl/prc_code_bank.sv",
    "rtl/prc_encode_lane.sv",
    "rtl/prc_encode.sv",
    "rtl/prc_packer.sv",
    "rtl/prc_apb_regs.sv",
    "rtl/jackdaw_prc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "pclk", "period_ns": 10, "target_ns": 10}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [
    {"port": "presetn", "active": "low", "sync": true}
  ],
  "bench": {
    "top": "jackdaw_prc_tb",
    "files": ["tb/jackdaw_prc_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=aborts",
      "+test=backpressure",
      "+test=malformed",
      "+test=apb",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=both_resets",
      "+test=patterns"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prc_model.py",
  "macros": [
    {"name": "fakeram7_128x64", "model": "tb/models/fakeram7_128x64.sv"},
    {"name": "fakeregfile_128x64", "model": "tb/models/fakeregfile_128x64.sv"}
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/jackdaw_prc/setup.tcl",
    "sdc": ["constraints/func.sdc", "constraints/shift.sdc"]
  },
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
