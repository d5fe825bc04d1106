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
input_ns = [0.0, 0.01]
output_ns = [0.0, 0.01]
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

# Crossings between clk and clk_reg, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_bridge.answer_toggle", "u_reg_bridge.bridge_ready", "u_reg_port.request_toggle"]
reason = "request and answer toggles and the bridge's ready flag, each through a two-flop synchronizer in the receiving clock"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_unit.u_core_sync.first_stage"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously, into its two-flop synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reset_unit.u_port_sync.first_stage"]
modes = ["func"]
reason = "register port reset pin, asserted asynchronously, into its two-flop synchronizer on clk_reg"

[[crossing]]
scheme = "reset"
from = ["u_reset_unit.core_reset_n", "u_reset_unit.u_port_sync.data_out", "u_reset_unit.u_core_to_port.data_out"]
modes = ["func"]
reason = "each synchronized reset reaches the other domain's side of the handshake through a two-flop synchronizer there, and the port's copy of the core reset returns to the bridge the same way"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_data", "u_reg_port.request_write", "u_reg_port.request_address"]
reason = "request fields are held in clk_reg from before the request toggle changes until the answer toggle returns, and the bridge samples them on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.answer_data"]
reason = "read data is held in clk from before the answer toggle changes until the next request, and the port loads it on the synchronized toggle"
