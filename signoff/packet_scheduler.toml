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

[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
# Bumps at 50.4 um in both directions for each rail, one on the middle of every M9 strap in four
# rows centred on the die (the straps stand at that pitch in the top's grid).
sources.VDD = [["M9", 32.28, 19.44], ["M9", 32.28, 69.84], ["M9", 32.28, 120.24], ["M9", 32.28, 170.64], ["M9", 82.68, 19.44], ["M9", 82.68, 69.84], ["M9", 82.68, 120.24], ["M9", 82.68, 170.64], ["M9", 133.08, 19.44], ["M9", 133.08, 69.84], ["M9", 133.08, 120.24], ["M9", 133.08, 170.64], ["M9", 183.48, 19.44], ["M9", 183.48, 69.84], ["M9", 183.48, 120.24], ["M9", 183.48, 170.64], ["M9", 233.88, 19.44], ["M9", 233.88, 69.84], ["M9", 233.88, 120.24], ["M9", 233.88, 170.64], ["M9", 284.28, 19.44], ["M9", 284.28, 69.84], ["M9", 284.28, 120.24], ["M9", 284.28, 170.64]]
sources.VSS = [["M9", 7.08, 19.44], ["M9", 7.08, 69.84], ["M9", 7.08, 120.24], ["M9", 7.08, 170.64], ["M9", 57.48, 19.44], ["M9", 57.48, 69.84], ["M9", 57.48, 120.24], ["M9", 57.48, 170.64], ["M9", 107.88, 19.44], ["M9", 107.88, 69.84], ["M9", 107.88, 120.24], ["M9", 107.88, 170.64], ["M9", 158.28, 19.44], ["M9", 158.28, 69.84], ["M9", 158.28, 120.24], ["M9", 158.28, 170.64], ["M9", 208.68, 19.44], ["M9", 208.68, 69.84], ["M9", 208.68, 120.24], ["M9", 208.68, 170.64], ["M9", 259.08, 19.44], ["M9", 259.08, 69.84], ["M9", 259.08, 120.24], ["M9", 259.08, 170.64], ["M9", 309.48, 19.44], ["M9", 309.48, 69.84], ["M9", 309.48, 120.24], ["M9", 309.48, 170.64]]
