# input_scheduler partition of the compact derivative: limits from the pigfish-arb specification
kind = "block"
kit = "asap7"
cells = 44000                  # ceiling: twice the planned 22,000 cells

[limits]
ir_drop_pct = 0.4              # the partition's share of the 2% rail budget; the top has 1.6%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[timing]
max_delay_ns = 1.205

# functional clock, 830.078 MHz at SS 0.63 V 100 C
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.205
uncertainty_ns = [0.008, 0.036]

# scan shift and capture from the test pin, PLL bypassed
[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.036]

# SRAM power from the memory figures; estimates, the kit's views are abstracts
[power]
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeregfile_32x46 = 0.6

# the compact outline: revision B0's routed area at about 60% utilization, in a top sized by the bump lattice
[[goal]]
figure = "die_area_um2"
max = 7300.0
