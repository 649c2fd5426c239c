{
  "top": "vireo_ehn",
  "files": [
    "rtl/ehn_pkg.sv",
    "rtl/ehn_chain_walker.sv",
    "rtl/ehn_clock_gate.sv",
    "rtl/ehn_core_regs.sv",
    "rtl/ehn_delay_line.sv",
    "rtl/ehn_egress_window.sv",
    "rtl/ehn_gather.sv",
    "rtl/ehn_ingress.sv",
    "rtl/ehn_mbist.sv",
    "rtl/ehn_option_scanner.sv",
    "rtl/ehn_order_checker.sv",
    "rtl/ehn_parse_lane.sv",
    "rtl/ehn_ram_64x64.sv",
    "rtl/ehn_reset_sync.sv",
    "rtl/ehn_result_table.sv",
    "rtl/ehn_rewriter.sv",
    "rtl/ehn_ring_node.sv",
    "rtl/ehn_scan_port.sv",
    "rtl/ehn_sync.sv",
    "rtl/ehn_tap.sv",
    "rtl/vireo_ehn.sv",
    "models/fakeregfile_64x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vireo_ehn_tb",
    "files": [
      "tb/vireo_ehn_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=directed",
      "+test=protocol",
      "+test=policy +seed=2",
      "+test=reset_core +seed=3",
      "+test=reset_ring +seed=4",
      "+test=reset_both +seed=5",
      "+test=ring +seed=6",
      "+test=tap +seed=7",
      "+test=mbist +seed=8",
      "+test=burst"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ehn_model.py",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/vireo_ehn_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
