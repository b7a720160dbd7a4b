kind = "block"
kit = "asap7"
cells = 20000                  # twice the top's own 10,000-cell estimate

[limits]
ir_drop_pct = 2.0                    # top share of the 3% per rail; each partition keeps 1%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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

# Event streams from the queue manager
[[timing.port]]
name = "event*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Decision streams to the queue manager
[[timing.port]]
name = "decision*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Transmit credits from the egress MACs
[[timing.port]]
name = "credit*"
modes = ["func"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.45]

# Reset and scan ports in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# One decision per cycle per port in the sustained workload
[[goal]]
figure = "bench_decisions_per_kcycle"
min = 1000

# Outline from the partitions at 53% and plain channels of at most 12 um (323.136 x 190.080 um),
# with 1% for the site and row grid
[[goal]]
figure = "die_area_um2"
max = 62000

# Outline of about 1.6:1, wider than tall
[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.57
max = 1.63
