# Merge engine top-level limits

kind = "block"
kit = "asap7"

# twice the requirements' estimate of 16,000 cells for the top's own logic
cells = 32000

# top share of the 2% static drop, on VDD and VDDA
[limits]
ir_drop_pct = 1.5

# crossings and asynchronous inputs bounded to one core period
[timing]
max_delay_ns = 0.952

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ring"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk_ref"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# north, reference-frame cache
[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.62]
output_ns = [0.0, 0.62]

# west, motion-context block
[[timing.port]]
name = "mc_*"
modes = ["func"]
input_ns = [0.0, 0.43]
output_ns = [0.0, 0.43]

# east, mode decision
[[timing.port]]
name = "md_*"
modes = ["func"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# south, register ring
[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# south, scan data
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# PLL on VDDA, 4 mA at 0.7 V
[power]
macro_mw.core_pll = 2.8

# 4K60 with two pipelines on alternate CTU rows
[[goal]]
figure = "bench_ctu_cycles"
max = 68600
