{
  "top": "collector",
  "files": ["rtl/map_ram.sv", "rtl/clock_gate.sv",
            "rtl/serial_divider.sv", "rtl/serial_multiplier.sv", "rtl/serial_sqrt.sv",
            "rtl/lane_engine.sv", "rtl/lane_accumulator.sv", "rtl/lane.sv",
            "rtl/collector_bins.sv", "rtl/collector_events.sv", "rtl/collector_registers.sv",
            "rtl/collector.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {"top": "collector_tb", "files": ["tb/collector_tb.sv"], "inc": [], "data": ["tests/cases/collector"],
            "seconds": 40,
            "plusargs": ["+test=basic", "+test=guard", "+test=bins", "+test=arming", "+test=short_bins",
                         "+test=variance", "+test=map", "+test=reset", "+test=run_changes",
                         "+test=stops", "+test=workload",
                         "+test=engine +verilator+rand+reset+2"]},
  "spec": "doc/plan.rst",
  "model": "model/lane.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/collector/config.mk", "sdc": ["constraints/collector_func.sdc"]},
  "goal": {"figure": "bench_gsps", "claimed": 4.0},
  "lineage": {"kind": "own", "documents": []}
}
