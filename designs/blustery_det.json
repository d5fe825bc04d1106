{
  "top": "blustery_det",
  "files": ["rtl/map_ram.sv", "rtl/record_ram.sv", "rtl/haze_ram.sv", "rtl/clock_gate.sv", "rtl/sync_2ff.sv",
            "rtl/collector.sv", "rtl/blustery_det.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": true}],
  "bench": {"top": "blustery_det_tb", "files": ["tb/blustery_det_tb.sv"], "inc": [], "data": ["tests/cases/top"],
            "seconds": 40, "plusargs": ["+test=workload"]},
  "spec": "doc/plan.rst",
  "model": "model/top.py",
  "macros": ["fakeram_256x128", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/blustery_det/config.mk", "sdc": ["constraints/blustery_det_func.sdc"]},
  "goal": {"figure": "bench_gsps", "claimed": 16.0},
  "lineage": {"kind": "own", "documents": []}
}
