{
  "top": "cfe_top",
  "files": [
    "build/eco5/rtl/cfe_pkg.sv",
    "build/eco5/rtl/cfe_clock_gate.sv",
    "build/eco5/rtl/cfe_scan_out.sv",
    "build/eco5/rtl/cfe_sram_128x64.sv",
    "build/eco5/rtl/cfe_gearbox.sv",
    "build/eco5/rtl/cfe_lock.sv",
    "build/eco5/rtl/cfe_descrambler.sv",
    "build/eco5/rtl/cfe_classifier.sv",
    "build/eco5/rtl/cfe_realigner.sv",
    "build/eco5/rtl/cfe_rate_adapter.sv",
    "build/eco5/rtl/cfe_block_buffer.sv",
    "build/eco5/rtl/cfe_read_port.sv",
    "build/eco5/rtl/cfe_port.sv",
    "build/eco5/rtl/cfe_part.sv",
    "build/eco5/rtl/cfe_sync.sv",
    "build/eco5/rtl/cfe_reset_sync.sv",
    "build/eco5/rtl/cfe_station.sv",
    "build/eco5/rtl/cfe_apb_slave.sv",
    "build/eco5/rtl/cfe_apb_core.sv",
    "build/eco5/rtl/cfe_regs.sv",
    "build/eco5/rtl/cfe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.7407,
      "target_ns": 0.7407
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cfe_tb",
    "files": [
      "build/eco5/tb/cfe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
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
  "model": "build/eco5/model/cfe_model.py",
  "macros": [
    "fakeregfile_128x64",
    "cfe_part"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cfe_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_latency_max_cycles",
    "claimed": 8
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
