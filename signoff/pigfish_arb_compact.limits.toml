# pigfish_arb top level of the compact derivative: limits from the pigfish-arb specification
kind = "block"
kit = "asap7"
cells = 26000                  # ceiling: twice the planned 13,000 cells of the spine

[limits]
ir_drop_pct = 1.6              # the top's share of the 2% rail budget, VDD_PLL included; partitions have 0.4%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.205

# functional clock from the PLL output, 830.078 MHz at SS 0.63 V 100 C
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.205
uncertainty_ns = [0.008, 0.036]

# 156.25 MHz PLL reference, asynchronous to core_clk, running in every mode
[[timing.clock]]
name = "ref_clk"
modes = ["func", "shift", "capture"]
period_ns = 6.4
uncertainty_ns = [0.008, 0.036]

# scan shift and capture from the test pin, PLL bypassed
[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

# ingress cell bus, south to north through two stations
[[timing.port]]
name = "bus_*"
modes = ["func"]
input_ns = [0.0, 0.54]
output_ns = [0.0, 0.54]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# line-card requests and ready
[[timing.port]]
name = "req_*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# line-card grants
[[timing.port]]
name = "grant_*"
modes = ["func"]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# every other port in functional mode: reset, clocks, scan pins
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# every port during scan shift and capture at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# PLL supply from its two bumps, 3 mW
[power]
macro_mw.quadrant_pll = 3.0

# the compact outline: six bump columns across and 4:5, about 266 x 325 um
[[goal]]
figure = "die_area_um2"
max = 87000.0

# one complete 16-output matching per 16-cycle slot, measured by the sustained workload
[[goal]]
figure = "bench_grants_per_slot"
min = 16.0
