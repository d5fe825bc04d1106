include = "signoff/blustery_det.limits.toml"
design = "designs/blustery_det.json"

[files]
synth = "build/blustery_det/synth/1_synth.v"
odb = "build/blustery_det/final.odb"
gds = "build/blustery_det/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/blustery_det_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/blustery_det_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement"
