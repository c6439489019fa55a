{
  "top": "mossbank_quadrant",
  "files": [
    "build/eco/rtl/mossbank_pkg.sv",
    "build/eco/rtl/mossbank_synchronizer.sv",
    "build/eco/rtl/mossbank_reset_synchronizer.sv",
    "build/eco/rtl/mossbank_clock_gate.sv",
    "build/eco/rtl/mossbank_sram_256x128.sv",
    "build/eco/rtl/mossbank_secded_encoder.sv",
    "build/eco/rtl/mossbank_secded_decoder.sv",
    "build/eco/rtl/mossbank_ring_node.sv",
    "build/eco/rtl/mossbank_context_bank.sv",
    "build/eco/rtl/mossbank_delta_expander.sv",
    "build/eco/rtl/mossbank_row_branch.sv",
    "build/eco/rtl/mossbank_link_receiver.sv",
    "build/eco/rtl/mossbank_quadrant.sv"
  ],
  "inc": [
    "build/eco/rtl"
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
    "fakeram_256x128"
  ],
  "bench": {
    "top": "mossbank_tb",
    "files": [
      "build/eco/rtl/mossbank_sram_256x256.sv",
      "build/eco/rtl/mossbank_image_buffer.sv",
      "build/eco/rtl/mossbank_axi_reader.sv",
      "build/eco/rtl/mossbank_record_decoder.sv",
      "build/eco/rtl/mossbank_link_transmitter.sv",
      "build/eco/rtl/mossbank_command_unit.sv",
      "build/eco/rtl/mossbank.sv",
      "build/eco/tb/mossbank_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
    ],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_quadrant0",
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
      "+test=length_errors",
      "+test=capture"
    ]
  },
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mossbank_quadrant_func.sdc"
    ]
  }
}
