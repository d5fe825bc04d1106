include = ["signoff/blustery_det.limits.toml", "signoff/blustery_det_bumps.toml"]
design = "designs/blustery_det.json"

[files]
synth = "build/blustery_det/synth/1_synth.v"
odb = "build/blustery_det/final.odb"
gds = "build/blustery_det/final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# The hardened partition, by the views written from its own database
[[macro]]
name = "collector"
lef = "build/collector/views/collector.lef"
gds = "build/collector/final.gds"
lib = { slow = "build/collector/views/collector_slow.lib", typical = "build/collector/views/collector_typical.lib", fast = "build/collector/views/collector_fast.lib" }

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

# Scan ports in the functional mode carry no data, since scan_en is held at 0 and the tester
# holds them still
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Shift mode at 10 ns: the chains take 2 ns from outside, other ports keep their functional budgets
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "pos_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "dma_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5
