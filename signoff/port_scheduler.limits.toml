kind = "block"
kit = "asap7"
cells = 42000                  # twice the partition's 21000-cell estimate

[limits]
ir_drop_pct = 1.0                    # partition share of the 3% per rail; the top keeps 2%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, functional mode: 892.9 MHz
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.1199
uncertainty_ns = [0.010, 0.035]

# Scan shift at 100 MHz on the same tree
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Macro power for the IR analysis (estimates)
[power]
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 1.2

# Outline at the starting utilization of 53% (105.408 x 86.400 um), with 1% for the site and row grid
[[goal]]
figure = "die_area_um2"
max = 9200
