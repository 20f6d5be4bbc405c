{
  "top": "cfe_part",
  "files": [
    "build/eco4/rtl/cfe_pkg.sv",
    "build/eco4/rtl/cfe_clock_gate.sv",
    "build/eco4/rtl/cfe_scan_out.sv",
    "build/eco4/rtl/cfe_sram_128x64.sv",
    "build/eco4/rtl/cfe_gearbox.sv",
    "build/eco4/rtl/cfe_lock.sv",
    "build/eco4/rtl/cfe_descrambler.sv",
    "build/eco4/rtl/cfe_classifier.sv",
    "build/eco4/rtl/cfe_realigner.sv",
    "build/eco4/rtl/cfe_rate_adapter.sv",
    "build/eco4/rtl/cfe_block_buffer.sv",
    "build/eco4/rtl/cfe_read_port.sv",
    "build/eco4/rtl/cfe_port.sv",
    "build/eco4/rtl/cfe_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6666,
      "target_ns": 0.6666
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cfe_tb",
    "files": [
      "build/eco4/rtl/cfe_sync.sv",
      "build/eco4/rtl/cfe_reset_sync.sv",
      "build/eco4/rtl/cfe_station.sv",
      "build/eco4/rtl/cfe_apb_slave.sv",
      "build/eco4/rtl/cfe_apb_core.sv",
      "build/eco4/rtl/cfe_regs.sv",
      "build/eco4/rtl/cfe_top.sv",
      "build/eco4/tb/cfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=protocols",
      "+test=eco3_lock",
      "+test=adapt",
      "+test=underflow",
      "+test=overflow",
      "+test=resets",
      "+test=registers",
      "+test=eco2_ethernet",
      "+test=eco3_pairs",
      "+test=eco2_breaks",
      "+test=eco2_fc"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco4/model/cfe_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cfe_part_1500_func.sdc"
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
