{
  "top": "rbf_cluster",
  "files": [
    "rtl/rbf_pkg.sv",
    "rtl/common/rbf_clock_gate.sv",
    "rtl/common/rbf_reset_sync.sv",
    "rtl/common/rbf_sync.sv",
    "rtl/common/rbf_sram_256x128.sv",
    "rtl/common/rbf_sram_256x32.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.74074, "target_ns": 0.74074},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "rbf_cluster_tb",
    "files": ["tb/rbf_tb_pkg.sv", "tb/rbf_cluster_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=rate",
      "+test=latency",
      "+test=virus",
      "+test=split",
      "+test=retag",
      "+test=credits",
      "+test=bist",
      "+test=sparse",
      "+test=reset",
      "+test=sharing",
      "+test=registers",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rbf_tb_pkg.sv",
  "macros": ["rbf_slice", "fakeram_256x128", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": ["constraints/rbf_cluster.func.sdc"]
  },
  "goal": {"figure": "bench_flush_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
