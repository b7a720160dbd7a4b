kind = "block"
kit = "asap7"
cells = 40000                  # twice the partition's 20000-cell estimate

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

# Macro power for the IR analysis (estimate)
[power]
macro_mw.fakeregfile_128x64 = 2.0

# Outline at the starting utilization of 53% (79.920 x 166.320 um), with 1% for the site and row grid
[[goal]]
figure = "die_area_um2"
max = 13430
