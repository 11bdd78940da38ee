include = "signoff/hortensia_ibt.limits.toml"
design = "design.json"

# Netlist from synthesis, layout from the router
[files]
synth = "build/flow/synth/hortensia_ibt.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Functional mode, test controls held inactive
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# Scan shift at 25 MHz on both clocks, reset synchronizers bypassed
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every flip-flop for a scan flip-flop and stitches eight chains by location after global placement; the RTL leaves scan_in unread and ties scan_out low"

# Kit SRAMs
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# Scan ports in functional mode, idle there, on their shift budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Functional ports in shift mode, on their functional budgets
[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "bnd_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 36.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 36.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Clocks, resets and test_mode, driven like every other port
[[timing.port]]
name = "*clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "*rst_n"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_2"
