{
  "top": "milonga_rake",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 6.993, "target_ns": 6.993},
    {"port": "clk_smp", "period_ns": 45.45, "target_ns": 45.45},
    {"port": "clk_mac", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "clk_ring", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_smp_n", "active": "low", "sync": false},
    {"port": "rst_mac_n", "active": "low", "sync": false},
    {"port": "rst_ring_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "milonga_rake_tb",
    "files": ["tb/*.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=fingers",
      "+test=gaps",
      "+test=seed_commit",
      "+test=ring_update",
      "+test=reset_smp +verilator+rand+reset+2 +verilator+seed+36",
      "+test=reset_core +verilator+rand+reset+2 +verilator+seed+32",
      "+test=reset_mac",
      "+test=reset_mac +stall",
      "+test=reset_ring",
      "+test=reset_all +verilator+rand+reset+2 +verilator+seed+10",
      "+test=overrun"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rake_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
