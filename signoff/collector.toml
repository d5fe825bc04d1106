include = "signoff/collector.limits.toml"
design = "designs/collector.json"

[files]
synth = "build/collector/synth/1_synth.v"
odb = "build/collector/final.odb"
gds = "build/collector/final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/collector_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/collector_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the six chains stitched after placement"
