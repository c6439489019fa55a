{
  "top": "mossbank",
  "files": [
    "rtl/mossbank_pkg.sv",
    "rtl/mossbank_synchronizer.sv",
    "rtl/mossbank_reset_synchronizer.sv",
    "rtl/mossbank_clock_gate.sv",
    "rtl/mossbank_sram_256x128.sv",
    "rtl/mossbank_secded_encoder.sv",
    "rtl/mossbank_secded_decoder.sv",
    "rtl/mossbank_ring_node.sv",
    "rtl/mossbank_context_bank.sv",
    "rtl/mossbank_delta_expander.sv",
    "rtl/mossbank_row_branch.sv",
    "rtl/mossbank_link_receiver.sv",
    "rtl/mossbank_quadrant.sv",
    "rtl/mossbank_sram_256x256.sv",
    "rtl/mossbank_image_buffer.sv",
    "rtl/mossbank_axi_reader.sv",
    "rtl/mossbank_record_decoder.sv",
    "rtl/mossbank_link_transmitter.sv",
    "rtl/mossbank_command_unit.sv",
    "rtl/mossbank.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "spec": "doc/specification.rst",
  "model": null,
  "platform": "asap7",
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "mossbank_quadrant"
  ],
  "bench": {
    "top": "mossbank_tb",
    "files": [
      "tb/mossbank_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=loads",
      "+test=images",
      "+test=axi",
      "+test=switch",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_lengths +verilator+rand+reset+2",
      "+test=ecc",
      "+test=length_errors"
    ]
  },
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mossbank_func.sdc"
    ]
  }
}
