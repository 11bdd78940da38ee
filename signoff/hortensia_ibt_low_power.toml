include = "signoff/hortensia_ibt_low_power.limits.toml"
design = "eco/hortensia_ibt_low_power.json"

# The derivative's build, and the engineering model's layout whose ports and pin order it keeps. -D
# lp=build/low_power_nogate judges the build without the access gating, for its power only: the design
# and the bench stay the derivative's.
[vars]
lp = "build/low_power"
released = "build/flow"

# Netlist from synthesis of the patched RTL, layout from the derivative's own flow
[files]
synth = "$lp/synth/hortensia_ibt.v"
def = "$lp/final.def"
gds = "$lp/final.gds"

# Full-scale pixels, reached by preloading the bank models, since 65,535 sweeps into one pixel take
# 16.8 million cycles. The derivative's case carries each short preload into the long image, which its
# banks hold as the sum.
[[extra_bench]]
top = "ibt_fullscale_tb"
files = ["build/low_power/tb/ibt_tb_ports.sv", "build/low_power/tb/ibt_tb_pkg.sv", "build/low_power/tb/ibt_tb_bench.sv", "build/low_power/tb/ibt_tb_tests.sv", "build/low_power/tb/ibt_port_checks.sv", "build/low_power/tb/ibt_tb.sv", "build/low_power/tb/ibt_fullscale_tb.sv"]
plusargs = ["+test=fullscale_lp +vector_root=build/low_power/"]

# The derivative's own tests (review findings DR-27 and DR-28): a monitor bound to each image bank checks
# that idle ports hold MEN, WEN and REN low, in shift mode too, and counts the accesses of every word
# against the mask; the workload runs under it as well. The monitor reaches inside the design, so it
# stands in a bench top of its own.
[[extra_bench]]
top = "ibt_low_power_tb"
files = ["build/low_power/tb/ibt_tb_ports.sv", "build/low_power/tb/ibt_tb_pkg.sv", "build/low_power/tb/ibt_tb_bench.sv", "build/low_power/tb/ibt_tb_tests.sv", "build/low_power/tb/ibt_port_checks.sv", "build/low_power/tb/ibt_tb.sv", "build/low_power/tb/ibt_low_power_tb.sv"]
plusargs = ["+test=lp_isolated +vector_root=build/low_power/", "+test=lp_sweep_ticks +vector_root=build/low_power/", "+test=lp_shift +vector_root=build/low_power/", "+test=workload +vector_root=build/low_power/"]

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

# Scan ports in functional mode, idle there, on the event port's budget
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

# Functional ports in shift mode, on the scan ports' budget, since the tester drives them all
[[timing.port]]
name = "evt_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "rpt_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "bnd_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Clocks, resets and test_mode, driven like every other port
[[timing.port]]
name = "*clk"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "*rst_n"
driver = "sg13g2_buf_2"

# Raw resets in shift mode, which test_mode passes to the registers. The tester changes them 0 to 10 ns
# after the clock pin's edge, which the SDC gives, and that is at least 7.5 ns after the mean register
# clock at every corner, since the trees' mean arrival is at most about 2.2 ns.
[[timing.port]]
name = "*rst_n"
modes = ["shift"]
input_ns = [0.0, 7.5]
driver = "sg13g2_buf_2"

[[timing.port]]
name = "test_mode"
driver = "sg13g2_buf_2"

# Fine time is not used by the trigger and is not queued
[[allow]]
what = "unread_input"
names = ["evt_data[0]", "evt_data[1]", "evt_data[2]", "evt_data[3]", "evt_data[4]", "evt_data[5]", "evt_data[6]", "evt_data[7]", "evt_data[8]"]
reason = "bits 8 to 0 of the event word carry the fine time, which the trigger does not use (interface description, event word)"

# Requests and acknowledges of the four-phase transfers
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_request", "u_regs.config_core_ack", "u_regs.mask_ring_request", "u_regs.mask_core_ack", "u_regs.status_request", "u_regs.status_ring_ack"]
reason = "level request and acknowledge of the configuration, mask and status transfers, each through a two-stage synchronizer"

# Reset state of each domain, seen by the other
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_up", "u_regs.ring_up"]
reason = "each domain's out-of-reset level, through a two-stage synchronizer in the other domain, so that a domain drops its requests while the other is in reset"

# Raw resets into their synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func"]
reason = "rst_n is asynchronous and is synchronized on assertion and release in the core domain"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1"]
modes = ["func"]
reason = "ring_rst_n is asynchronous and is synchronized on assertion and release in the ring domain"

# Held data of the transfers, taken only after a synchronized request or acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_regs.config_hold"]
to = ["u_regs.config_set"]
reason = "the configuration set is held unchanged from the request's rise to the acknowledge's fall, and the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.mask_hold"]
to = ["u_regs.mask_row", "u_regs.mask_write", "u_regs.mask_write_data"]
reason = "the mask access is held unchanged from the request's rise to the acknowledge's fall, and the core loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.mask_read_hold"]
to = ["u_regs.mask_data_high", "u_regs.mask_data_low"]
reason = "the mask read data is held with the status transfer, and the ring loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_snapshot"]
reason = "the status snapshot is held unchanged from the request's rise to the acknowledge's fall, and the ring loads it on the synchronized request"

# Main DRC rules only, as a release run of a block over 10,000 cells takes them
[decks]
extra_rules = false

# Ports as released: the same ports on the same edges, in the same order along each edge
[frozen]
start = "$released/final.def"
keep = ["ports", "pin_order"]
reason = "the low-power derivative is a new layout of the flight function in the flight part's outline that keeps the released levels' ports, the edge of each port and their order along each edge"
