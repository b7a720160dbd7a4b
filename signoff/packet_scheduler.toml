include = "signoff/packet_scheduler.limits.toml"
design = "design.json"

# The flow's results. A run on a copy of them, while the flow goes on, names its folder with
# -D results=FOLDER.
[vars]
results = "build/packet_scheduler/results/asap7/packet_scheduler/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/packet_scheduler.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/packet_scheduler.shift.sdc"]

# Port drivers and loads of the sign-off SDCs: a station's buffer drives every input, the clock
# included, and every output drives a station's input and about 20 um of wire.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "build/views/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "tag_engine"
lef = "build/abstracts/tag_engine.lef"
gds = "build/tag_engine/results/asap7/tag_engine/base/6_final.gds"
lib = { slow = "build/abstracts/tag_engine_slow.lib", typical = "build/abstracts/tag_engine_typical.lib", fast = "build/abstracts/tag_engine_fast.lib" }

[[macro]]
name = "port_scheduler"
lef = "build/abstracts/port_scheduler.lef"
gds = "build/port_scheduler/results/asap7/port_scheduler/base/6_final.gds"
lib = { slow = "build/abstracts/port_scheduler_slow.lib", typical = "build/abstracts/port_scheduler_typical.lib", fast = "build/abstracts/port_scheduler_fast.lib" }

# The kit's deck drops most markers between short edges, so our own rules measure the spacing
# classes by edge length.
[decks]
own = ["signoff/short_edges.drc"]

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
# The partitions' abstracts carry no power, so each instance counts its own sign-off's figure
# (runs/signoff.csv, power_mw of port_scheduler and tag_engine, at TT on the same workload).
macro_mw.port_scheduler = 13.14
macro_mw.tag_engine = 31.39
# Bumps at 50.4 um in both directions for each rail, one on the middle of every M9 strap in
# rows centred on the die (the straps stand at that pitch in the top's grid). Each bump's pad,
# taken as 16 um across, feeds its strap along its whole width, here at nine points 2 um apart.
# BUMPS (written by scripts/bump_sources.py from the outline and the M9 straps; do not edit)
# 4 rows centred on the die, 6 VDD and 7 VSS straps
sources.VDD = [["M9", 32.28, 14.41], ["M9", 32.28, 16.41], ["M9", 32.28, 18.41], ["M9", 32.28, 20.41], ["M9", 32.28, 22.41], ["M9", 32.28, 24.41], ["M9", 32.28, 26.41], ["M9", 32.28, 28.41], ["M9", 32.28, 30.41], ["M9", 32.28, 64.81], ["M9", 32.28, 66.81], ["M9", 32.28, 68.81], ["M9", 32.28, 70.81], ["M9", 32.28, 72.81], ["M9", 32.28, 74.81], ["M9", 32.28, 76.81], ["M9", 32.28, 78.81], ["M9", 32.28, 80.81], ["M9", 32.28, 115.21], ["M9", 32.28, 117.21], ["M9", 32.28, 119.21], ["M9", 32.28, 121.21], ["M9", 32.28, 123.21], ["M9", 32.28, 125.21], ["M9", 32.28, 127.21], ["M9", 32.28, 129.21], ["M9", 32.28, 131.21], ["M9", 32.28, 165.61], ["M9", 32.28, 167.61], ["M9", 32.28, 169.61], ["M9", 32.28, 171.61], ["M9", 32.28, 173.61], ["M9", 32.28, 175.61], ["M9", 32.28, 177.61], ["M9", 32.28, 179.61], ["M9", 32.28, 181.61], ["M9", 82.68, 14.41], ["M9", 82.68, 16.41], ["M9", 82.68, 18.41], ["M9", 82.68, 20.41], ["M9", 82.68, 22.41], ["M9", 82.68, 24.41], ["M9", 82.68, 26.41], ["M9", 82.68, 28.41], ["M9", 82.68, 30.41], ["M9", 82.68, 64.81], ["M9", 82.68, 66.81], ["M9", 82.68, 68.81], ["M9", 82.68, 70.81], ["M9", 82.68, 72.81], ["M9", 82.68, 74.81], ["M9", 82.68, 76.81], ["M9", 82.68, 78.81], ["M9", 82.68, 80.81], ["M9", 82.68, 115.21], ["M9", 82.68, 117.21], ["M9", 82.68, 119.21], ["M9", 82.68, 121.21], ["M9", 82.68, 123.21], ["M9", 82.68, 125.21], ["M9", 82.68, 127.21], ["M9", 82.68, 129.21], ["M9", 82.68, 131.21], ["M9", 82.68, 165.61], ["M9", 82.68, 167.61], ["M9", 82.68, 169.61], ["M9", 82.68, 171.61], ["M9", 82.68, 173.61], ["M9", 82.68, 175.61], ["M9", 82.68, 177.61], ["M9", 82.68, 179.61], ["M9", 82.68, 181.61], ["M9", 133.08, 14.41], ["M9", 133.08, 16.41], ["M9", 133.08, 18.41], ["M9", 133.08, 20.41], ["M9", 133.08, 22.41], ["M9", 133.08, 24.41], ["M9", 133.08, 26.41], ["M9", 133.08, 28.41], ["M9", 133.08, 30.41], ["M9", 133.08, 64.81], ["M9", 133.08, 66.81], ["M9", 133.08, 68.81], ["M9", 133.08, 70.81], ["M9", 133.08, 72.81], ["M9", 133.08, 74.81], ["M9", 133.08, 76.81], ["M9", 133.08, 78.81], ["M9", 133.08, 80.81], ["M9", 133.08, 115.21], ["M9", 133.08, 117.21], ["M9", 133.08, 119.21], ["M9", 133.08, 121.21], ["M9", 133.08, 123.21], ["M9", 133.08, 125.21], ["M9", 133.08, 127.21], ["M9", 133.08, 129.21], ["M9", 133.08, 131.21], ["M9", 133.08, 165.61], ["M9", 133.08, 167.61], ["M9", 133.08, 169.61], ["M9", 133.08, 171.61], ["M9", 133.08, 173.61], ["M9", 133.08, 175.61], ["M9", 133.08, 177.61], ["M9", 133.08, 179.61], ["M9", 133.08, 181.61], ["M9", 183.48, 14.41], ["M9", 183.48, 16.41], ["M9", 183.48, 18.41], ["M9", 183.48, 20.41], ["M9", 183.48, 22.41], ["M9", 183.48, 24.41], ["M9", 183.48, 26.41], ["M9", 183.48, 28.41], ["M9", 183.48, 30.41], ["M9", 183.48, 64.81], ["M9", 183.48, 66.81], ["M9", 183.48, 68.81], ["M9", 183.48, 70.81], ["M9", 183.48, 72.81], ["M9", 183.48, 74.81], ["M9", 183.48, 76.81], ["M9", 183.48, 78.81], ["M9", 183.48, 80.81], ["M9", 183.48, 115.21], ["M9", 183.48, 117.21], ["M9", 183.48, 119.21], ["M9", 183.48, 121.21], ["M9", 183.48, 123.21], ["M9", 183.48, 125.21], ["M9", 183.48, 127.21], ["M9", 183.48, 129.21], ["M9", 183.48, 131.21], ["M9", 183.48, 165.61], ["M9", 183.48, 167.61], ["M9", 183.48, 169.61], ["M9", 183.48, 171.61], ["M9", 183.48, 173.61], ["M9", 183.48, 175.61], ["M9", 183.48, 177.61], ["M9", 183.48, 179.61], ["M9", 183.48, 181.61], ["M9", 233.88, 14.41], ["M9", 233.88, 16.41], ["M9", 233.88, 18.41], ["M9", 233.88, 20.41], ["M9", 233.88, 22.41], ["M9", 233.88, 24.41], ["M9", 233.88, 26.41], ["M9", 233.88, 28.41], ["M9", 233.88, 30.41], ["M9", 233.88, 64.81], ["M9", 233.88, 66.81], ["M9", 233.88, 68.81], ["M9", 233.88, 70.81], ["M9", 233.88, 72.81], ["M9", 233.88, 74.81], ["M9", 233.88, 76.81], ["M9", 233.88, 78.81], ["M9", 233.88, 80.81], ["M9", 233.88, 115.21], ["M9", 233.88, 117.21], ["M9", 233.88, 119.21], ["M9", 233.88, 121.21], ["M9", 233.88, 123.21], ["M9", 233.88, 125.21], ["M9", 233.88, 127.21], ["M9", 233.88, 129.21], ["M9", 233.88, 131.21], ["M9", 233.88, 165.61], ["M9", 233.88, 167.61], ["M9", 233.88, 169.61], ["M9", 233.88, 171.61], ["M9", 233.88, 173.61], ["M9", 233.88, 175.61], ["M9", 233.88, 177.61], ["M9", 233.88, 179.61], ["M9", 233.88, 181.61], ["M9", 284.28, 14.41], ["M9", 284.28, 16.41], ["M9", 284.28, 18.41], ["M9", 284.28, 20.41], ["M9", 284.28, 22.41], ["M9", 284.28, 24.41], ["M9", 284.28, 26.41], ["M9", 284.28, 28.41], ["M9", 284.28, 30.41], ["M9", 284.28, 64.81], ["M9", 284.28, 66.81], ["M9", 284.28, 68.81], ["M9", 284.28, 70.81], ["M9", 284.28, 72.81], ["M9", 284.28, 74.81], ["M9", 284.28, 76.81], ["M9", 284.28, 78.81], ["M9", 284.28, 80.81], ["M9", 284.28, 115.21], ["M9", 284.28, 117.21], ["M9", 284.28, 119.21], ["M9", 284.28, 121.21], ["M9", 284.28, 123.21], ["M9", 284.28, 125.21], ["M9", 284.28, 127.21], ["M9", 284.28, 129.21], ["M9", 284.28, 131.21], ["M9", 284.28, 165.61], ["M9", 284.28, 167.61], ["M9", 284.28, 169.61], ["M9", 284.28, 171.61], ["M9", 284.28, 173.61], ["M9", 284.28, 175.61], ["M9", 284.28, 177.61], ["M9", 284.28, 179.61], ["M9", 284.28, 181.61]]
sources.VSS = [["M9", 7.08, 14.41], ["M9", 7.08, 16.41], ["M9", 7.08, 18.41], ["M9", 7.08, 20.41], ["M9", 7.08, 22.41], ["M9", 7.08, 24.41], ["M9", 7.08, 26.41], ["M9", 7.08, 28.41], ["M9", 7.08, 30.41], ["M9", 7.08, 64.81], ["M9", 7.08, 66.81], ["M9", 7.08, 68.81], ["M9", 7.08, 70.81], ["M9", 7.08, 72.81], ["M9", 7.08, 74.81], ["M9", 7.08, 76.81], ["M9", 7.08, 78.81], ["M9", 7.08, 80.81], ["M9", 7.08, 115.21], ["M9", 7.08, 117.21], ["M9", 7.08, 119.21], ["M9", 7.08, 121.21], ["M9", 7.08, 123.21], ["M9", 7.08, 125.21], ["M9", 7.08, 127.21], ["M9", 7.08, 129.21], ["M9", 7.08, 131.21], ["M9", 7.08, 165.61], ["M9", 7.08, 167.61], ["M9", 7.08, 169.61], ["M9", 7.08, 171.61], ["M9", 7.08, 173.61], ["M9", 7.08, 175.61], ["M9", 7.08, 177.61], ["M9", 7.08, 179.61], ["M9", 7.08, 181.61], ["M9", 57.48, 14.41], ["M9", 57.48, 16.41], ["M9", 57.48, 18.41], ["M9", 57.48, 20.41], ["M9", 57.48, 22.41], ["M9", 57.48, 24.41], ["M9", 57.48, 26.41], ["M9", 57.48, 28.41], ["M9", 57.48, 30.41], ["M9", 57.48, 64.81], ["M9", 57.48, 66.81], ["M9", 57.48, 68.81], ["M9", 57.48, 70.81], ["M9", 57.48, 72.81], ["M9", 57.48, 74.81], ["M9", 57.48, 76.81], ["M9", 57.48, 78.81], ["M9", 57.48, 80.81], ["M9", 57.48, 115.21], ["M9", 57.48, 117.21], ["M9", 57.48, 119.21], ["M9", 57.48, 121.21], ["M9", 57.48, 123.21], ["M9", 57.48, 125.21], ["M9", 57.48, 127.21], ["M9", 57.48, 129.21], ["M9", 57.48, 131.21], ["M9", 57.48, 165.61], ["M9", 57.48, 167.61], ["M9", 57.48, 169.61], ["M9", 57.48, 171.61], ["M9", 57.48, 173.61], ["M9", 57.48, 175.61], ["M9", 57.48, 177.61], ["M9", 57.48, 179.61], ["M9", 57.48, 181.61], ["M9", 107.88, 14.41], ["M9", 107.88, 16.41], ["M9", 107.88, 18.41], ["M9", 107.88, 20.41], ["M9", 107.88, 22.41], ["M9", 107.88, 24.41], ["M9", 107.88, 26.41], ["M9", 107.88, 28.41], ["M9", 107.88, 30.41], ["M9", 107.88, 64.81], ["M9", 107.88, 66.81], ["M9", 107.88, 68.81], ["M9", 107.88, 70.81], ["M9", 107.88, 72.81], ["M9", 107.88, 74.81], ["M9", 107.88, 76.81], ["M9", 107.88, 78.81], ["M9", 107.88, 80.81], ["M9", 107.88, 115.21], ["M9", 107.88, 117.21], ["M9", 107.88, 119.21], ["M9", 107.88, 121.21], ["M9", 107.88, 123.21], ["M9", 107.88, 125.21], ["M9", 107.88, 127.21], ["M9", 107.88, 129.21], ["M9", 107.88, 131.21], ["M9", 107.88, 165.61], ["M9", 107.88, 167.61], ["M9", 107.88, 169.61], ["M9", 107.88, 171.61], ["M9", 107.88, 173.61], ["M9", 107.88, 175.61], ["M9", 107.88, 177.61], ["M9", 107.88, 179.61], ["M9", 107.88, 181.61], ["M9", 158.28, 14.41], ["M9", 158.28, 16.41], ["M9", 158.28, 18.41], ["M9", 158.28, 20.41], ["M9", 158.28, 22.41], ["M9", 158.28, 24.41], ["M9", 158.28, 26.41], ["M9", 158.28, 28.41], ["M9", 158.28, 30.41], ["M9", 158.28, 64.81], ["M9", 158.28, 66.81], ["M9", 158.28, 68.81], ["M9", 158.28, 70.81], ["M9", 158.28, 72.81], ["M9", 158.28, 74.81], ["M9", 158.28, 76.81], ["M9", 158.28, 78.81], ["M9", 158.28, 80.81], ["M9", 158.28, 115.21], ["M9", 158.28, 117.21], ["M9", 158.28, 119.21], ["M9", 158.28, 121.21], ["M9", 158.28, 123.21], ["M9", 158.28, 125.21], ["M9", 158.28, 127.21], ["M9", 158.28, 129.21], ["M9", 158.28, 131.21], ["M9", 158.28, 165.61], ["M9", 158.28, 167.61], ["M9", 158.28, 169.61], ["M9", 158.28, 171.61], ["M9", 158.28, 173.61], ["M9", 158.28, 175.61], ["M9", 158.28, 177.61], ["M9", 158.28, 179.61], ["M9", 158.28, 181.61], ["M9", 208.68, 14.41], ["M9", 208.68, 16.41], ["M9", 208.68, 18.41], ["M9", 208.68, 20.41], ["M9", 208.68, 22.41], ["M9", 208.68, 24.41], ["M9", 208.68, 26.41], ["M9", 208.68, 28.41], ["M9", 208.68, 30.41], ["M9", 208.68, 64.81], ["M9", 208.68, 66.81], ["M9", 208.68, 68.81], ["M9", 208.68, 70.81], ["M9", 208.68, 72.81], ["M9", 208.68, 74.81], ["M9", 208.68, 76.81], ["M9", 208.68, 78.81], ["M9", 208.68, 80.81], ["M9", 208.68, 115.21], ["M9", 208.68, 117.21], ["M9", 208.68, 119.21], ["M9", 208.68, 121.21], ["M9", 208.68, 123.21], ["M9", 208.68, 125.21], ["M9", 208.68, 127.21], ["M9", 208.68, 129.21], ["M9", 208.68, 131.21], ["M9", 208.68, 165.61], ["M9", 208.68, 167.61], ["M9", 208.68, 169.61], ["M9", 208.68, 171.61], ["M9", 208.68, 173.61], ["M9", 208.68, 175.61], ["M9", 208.68, 177.61], ["M9", 208.68, 179.61], ["M9", 208.68, 181.61], ["M9", 259.08, 14.41], ["M9", 259.08, 16.41], ["M9", 259.08, 18.41], ["M9", 259.08, 20.41], ["M9", 259.08, 22.41], ["M9", 259.08, 24.41], ["M9", 259.08, 26.41], ["M9", 259.08, 28.41], ["M9", 259.08, 30.41], ["M9", 259.08, 64.81], ["M9", 259.08, 66.81], ["M9", 259.08, 68.81], ["M9", 259.08, 70.81], ["M9", 259.08, 72.81], ["M9", 259.08, 74.81], ["M9", 259.08, 76.81], ["M9", 259.08, 78.81], ["M9", 259.08, 80.81], ["M9", 259.08, 115.21], ["M9", 259.08, 117.21], ["M9", 259.08, 119.21], ["M9", 259.08, 121.21], ["M9", 259.08, 123.21], ["M9", 259.08, 125.21], ["M9", 259.08, 127.21], ["M9", 259.08, 129.21], ["M9", 259.08, 131.21], ["M9", 259.08, 165.61], ["M9", 259.08, 167.61], ["M9", 259.08, 169.61], ["M9", 259.08, 171.61], ["M9", 259.08, 173.61], ["M9", 259.08, 175.61], ["M9", 259.08, 177.61], ["M9", 259.08, 179.61], ["M9", 259.08, 181.61], ["M9", 309.48, 14.41], ["M9", 309.48, 16.41], ["M9", 309.48, 18.41], ["M9", 309.48, 20.41], ["M9", 309.48, 22.41], ["M9", 309.48, 24.41], ["M9", 309.48, 26.41], ["M9", 309.48, 28.41], ["M9", 309.48, 30.41], ["M9", 309.48, 64.81], ["M9", 309.48, 66.81], ["M9", 309.48, 68.81], ["M9", 309.48, 70.81], ["M9", 309.48, 72.81], ["M9", 309.48, 74.81], ["M9", 309.48, 76.81], ["M9", 309.48, 78.81], ["M9", 309.48, 80.81], ["M9", 309.48, 115.21], ["M9", 309.48, 117.21], ["M9", 309.48, 119.21], ["M9", 309.48, 121.21], ["M9", 309.48, 123.21], ["M9", 309.48, 125.21], ["M9", 309.48, 127.21], ["M9", 309.48, 129.21], ["M9", 309.48, 131.21], ["M9", 309.48, 165.61], ["M9", 309.48, 167.61], ["M9", 309.48, 169.61], ["M9", 309.48, 171.61], ["M9", 309.48, 173.61], ["M9", 309.48, 175.61], ["M9", 309.48, 177.61], ["M9", 309.48, 179.61], ["M9", 309.48, 181.61]]
# END OF BUMPS
