# Hortensia-IBT single-port derivative: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size about 31,000 cells; ceiling twice that
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# ring clock, functional mode, asynchronous to clk
[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.25]

# scan shift, every clock at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# events from the front-end readout, west edge
[[timing.port]]
name = "evt_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

# reports to data handling, east edge
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 10

# boundary tick from data handling, east edge
[[timing.port]]
name = "bnd_*"
modes = ["func"]
input_ns = [0.0, 4.2]
driver = "sg13g2_buf_2"
load_ff = 10

# register ring, north edge, timed from the ring_clk pin
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 36.0]
against = "pin"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 36.0]
against = "pin"
driver = "sg13g2_buf_2"
load_ff = 10

# scan ports in shift mode, timed from the clock pins
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"
driver = "sg13g2_buf_2"
load_ff = 10

# sustained sweep rate, one event every 256 cycles at 120 MHz
[[goal]]
figure = "bench_events_per_s"
min = 468000

# boundary tick to the last short-interval report, no sweep in flight
[[goal]]
figure = "bench_report_latency_cycles"
max = 540

# sixteen 256x32 single-port banks, two a lane, and one 64x64 single-port mask macro
[[goal]]
figure = "macro_area_um2"
min = 842000

# single-port outline: at most 72% of the released die area (4,030,000 um2)
[[goal]]
figure = "die_area_um2"
max = 2900000

# power on the workload at the typical corner, against flight revision B's 81.63 mW
[[goal]]
figure = "power_mw"
max = 70.0
