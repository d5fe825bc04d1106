{
  "top": "blustery_det",
  "files": ["rtl/map_ram.sv", "rtl/record_ram.sv", "rtl/haze_ram.sv", "rtl/clock_gate.sv", "rtl/sync_2ff.sv",
            "rtl/serial_divider.sv", "rtl/serial_multiplier.sv", "rtl/serial_sqrt.sv", "rtl/lane_accumulator.sv",
            "rtl/lane_engine.sv", "rtl/lane.sv", "rtl/collector_bins.sv", "rtl/collector_events.sv",
            "rtl/collector_registers.sv", "rtl/collector.sv",
            "rtl/drop_counter.sv", "rtl/reset_unit.sv", "rtl/bin_unit.sv", "rtl/flag_reducer.sv", "rtl/defect_fusion.sv",
            "rtl/record_fifo.sv", "rtl/haze_queue.sv", "rtl/haze_buffer.sv", "rtl/stream_merge.sv", "rtl/reg_port.sv",
            "rtl/reg_bridge.sv", "rtl/top_registers.sv", "rtl/blustery_det.sv"],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
             {"port": "clk_reg", "period_ns": 10.0, "target_ns": 10.0}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "rst_reg_n", "active": "low", "sync": true}],
  "bench": {"top": "blustery_det_tb", "files": ["tb/blustery_det_stream.sv", "tb/blustery_det_tb.sv"], "inc": [],
            "data": ["tests/cases/top"], "seconds": 40,
            "plusargs": ["+test=workload", "+test=defects", "+test=position", "+test=haze", "+test=registers +verilator+rand+reset+2",
                         "+test=core_reset", "+test=port_reset", "+test=both_resets", "+test=reset_sweep",
                         "+test=reset_sweep +reg_phase=3.9", "+test=arming", "+test=buffer"]},
  "spec": "doc/plan.rst",
  "model": "model/top.py",
  "macros": ["fakeram_256x128", "fakeram_256x64", "collector"],
  "platform": "asap7",
  "flow": {"config": "flow/blustery_det/config.mk", "sdc": ["constraints/blustery_det_func.sdc"]},
  "goal": {"figure": "bench_gsps", "claimed": 16.0},
  "lineage": {"kind": "own", "documents": []}
}
