{
  "top": "margay_pqe",
  "files": [
    "rtl/margay_pkg.sv",
    "rtl/margay_tables_pkg.sv",
    "rtl/margay_reset_sync.sv",
    "rtl/margay_clock_gate.sv",
    "rtl/margay_sram_256x32.sv",
    "rtl/margay_sram_256x64.sv",
    "rtl/margay_sram_32x46.sv",
    "rtl/margay_prefix_adder.sv",
    "rtl/margay_booth_mult.sv",
    "rtl/margay_luma.sv",
    "rtl/margay_map_position.sv",
    "rtl/margay_map_writer.sv",
    "rtl/margay_map_interp.sv",
    "rtl/margay_map.sv",
    "rtl/margay_curve.sv",
    "rtl/margay_exp2.sv",
    "rtl/margay_gain.sv",
    "rtl/margay_pq.sv",
    "rtl/margay_axi.sv",
    "rtl/margay_core_ctrl.sv",
    "rtl/margay_pqe.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.800, "target_ns": 0.800},
    {"port": "axi_clk", "period_ns": 1.600, "target_ns": 1.600}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "margay_pqe_tb",
    "files": ["tb/margay_pqe_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=smoke",
      "+test=extremes",
      "+test=twomaps +seed=2",
      "+test=bigmap",
      "+test=widemap +seed=3",
      "+test=adapt_off",
      "+test=workload",
      "+test=blanking",
      "+test=mapsync",
      "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=axi +seed=7",
      "+test=blankcycles"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/margay_model.py",
  "macros": ["fakeram7_256x32", "fakeram_256x64", "fakeram_32x46"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/margay_pqe_func.sdc"]
  },
  "goal": {"figure": "bench_mpix_per_s", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
