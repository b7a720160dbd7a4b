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
# rows centred on the die (the straps stand at that pitch in the top's grid). Each bump's pad,
# taken as 16 um across, feeds its strap along its whole width, here at nine points 2 um apart.
sources.VDD = [["M9", 32.28, 11.44], ["M9", 32.28, 13.44], ["M9", 32.28, 15.44], ["M9", 32.28, 17.44], ["M9", 32.28, 19.44], ["M9", 32.28, 21.44], ["M9", 32.28, 23.44], ["M9", 32.28, 25.44], ["M9", 32.28, 27.44], ["M9", 32.28, 61.84], ["M9", 32.28, 63.84], ["M9", 32.28, 65.84], ["M9", 32.28, 67.84], ["M9", 32.28, 69.84], ["M9", 32.28, 71.84], ["M9", 32.28, 73.84], ["M9", 32.28, 75.84], ["M9", 32.28, 77.84], ["M9", 32.28, 112.24], ["M9", 32.28, 114.24], ["M9", 32.28, 116.24], ["M9", 32.28, 118.24], ["M9", 32.28, 120.24], ["M9", 32.28, 122.24], ["M9", 32.28, 124.24], ["M9", 32.28, 126.24], ["M9", 32.28, 128.24], ["M9", 32.28, 162.64], ["M9", 32.28, 164.64], ["M9", 32.28, 166.64], ["M9", 32.28, 168.64], ["M9", 32.28, 170.64], ["M9", 32.28, 172.64], ["M9", 32.28, 174.64], ["M9", 32.28, 176.64], ["M9", 32.28, 178.64], ["M9", 82.68, 11.44], ["M9", 82.68, 13.44], ["M9", 82.68, 15.44], ["M9", 82.68, 17.44], ["M9", 82.68, 19.44], ["M9", 82.68, 21.44], ["M9", 82.68, 23.44], ["M9", 82.68, 25.44], ["M9", 82.68, 27.44], ["M9", 82.68, 61.84], ["M9", 82.68, 63.84], ["M9", 82.68, 65.84], ["M9", 82.68, 67.84], ["M9", 82.68, 69.84], ["M9", 82.68, 71.84], ["M9", 82.68, 73.84], ["M9", 82.68, 75.84], ["M9", 82.68, 77.84], ["M9", 82.68, 112.24], ["M9", 82.68, 114.24], ["M9", 82.68, 116.24], ["M9", 82.68, 118.24], ["M9", 82.68, 120.24], ["M9", 82.68, 122.24], ["M9", 82.68, 124.24], ["M9", 82.68, 126.24], ["M9", 82.68, 128.24], ["M9", 82.68, 162.64], ["M9", 82.68, 164.64], ["M9", 82.68, 166.64], ["M9", 82.68, 168.64], ["M9", 82.68, 170.64], ["M9", 82.68, 172.64], ["M9", 82.68, 174.64], ["M9", 82.68, 176.64], ["M9", 82.68, 178.64], ["M9", 133.08, 11.44], ["M9", 133.08, 13.44], ["M9", 133.08, 15.44], ["M9", 133.08, 17.44], ["M9", 133.08, 19.44], ["M9", 133.08, 21.44], ["M9", 133.08, 23.44], ["M9", 133.08, 25.44], ["M9", 133.08, 27.44], ["M9", 133.08, 61.84], ["M9", 133.08, 63.84], ["M9", 133.08, 65.84], ["M9", 133.08, 67.84], ["M9", 133.08, 69.84], ["M9", 133.08, 71.84], ["M9", 133.08, 73.84], ["M9", 133.08, 75.84], ["M9", 133.08, 77.84], ["M9", 133.08, 112.24], ["M9", 133.08, 114.24], ["M9", 133.08, 116.24], ["M9", 133.08, 118.24], ["M9", 133.08, 120.24], ["M9", 133.08, 122.24], ["M9", 133.08, 124.24], ["M9", 133.08, 126.24], ["M9", 133.08, 128.24], ["M9", 133.08, 162.64], ["M9", 133.08, 164.64], ["M9", 133.08, 166.64], ["M9", 133.08, 168.64], ["M9", 133.08, 170.64], ["M9", 133.08, 172.64], ["M9", 133.08, 174.64], ["M9", 133.08, 176.64], ["M9", 133.08, 178.64], ["M9", 183.48, 11.44], ["M9", 183.48, 13.44], ["M9", 183.48, 15.44], ["M9", 183.48, 17.44], ["M9", 183.48, 19.44], ["M9", 183.48, 21.44], ["M9", 183.48, 23.44], ["M9", 183.48, 25.44], ["M9", 183.48, 27.44], ["M9", 183.48, 61.84], ["M9", 183.48, 63.84], ["M9", 183.48, 65.84], ["M9", 183.48, 67.84], ["M9", 183.48, 69.84], ["M9", 183.48, 71.84], ["M9", 183.48, 73.84], ["M9", 183.48, 75.84], ["M9", 183.48, 77.84], ["M9", 183.48, 112.24], ["M9", 183.48, 114.24], ["M9", 183.48, 116.24], ["M9", 183.48, 118.24], ["M9", 183.48, 120.24], ["M9", 183.48, 122.24], ["M9", 183.48, 124.24], ["M9", 183.48, 126.24], ["M9", 183.48, 128.24], ["M9", 183.48, 162.64], ["M9", 183.48, 164.64], ["M9", 183.48, 166.64], ["M9", 183.48, 168.64], ["M9", 183.48, 170.64], ["M9", 183.48, 172.64], ["M9", 183.48, 174.64], ["M9", 183.48, 176.64], ["M9", 183.48, 178.64], ["M9", 233.88, 11.44], ["M9", 233.88, 13.44], ["M9", 233.88, 15.44], ["M9", 233.88, 17.44], ["M9", 233.88, 19.44], ["M9", 233.88, 21.44], ["M9", 233.88, 23.44], ["M9", 233.88, 25.44], ["M9", 233.88, 27.44], ["M9", 233.88, 61.84], ["M9", 233.88, 63.84], ["M9", 233.88, 65.84], ["M9", 233.88, 67.84], ["M9", 233.88, 69.84], ["M9", 233.88, 71.84], ["M9", 233.88, 73.84], ["M9", 233.88, 75.84], ["M9", 233.88, 77.84], ["M9", 233.88, 112.24], ["M9", 233.88, 114.24], ["M9", 233.88, 116.24], ["M9", 233.88, 118.24], ["M9", 233.88, 120.24], ["M9", 233.88, 122.24], ["M9", 233.88, 124.24], ["M9", 233.88, 126.24], ["M9", 233.88, 128.24], ["M9", 233.88, 162.64], ["M9", 233.88, 164.64], ["M9", 233.88, 166.64], ["M9", 233.88, 168.64], ["M9", 233.88, 170.64], ["M9", 233.88, 172.64], ["M9", 233.88, 174.64], ["M9", 233.88, 176.64], ["M9", 233.88, 178.64], ["M9", 284.28, 11.44], ["M9", 284.28, 13.44], ["M9", 284.28, 15.44], ["M9", 284.28, 17.44], ["M9", 284.28, 19.44], ["M9", 284.28, 21.44], ["M9", 284.28, 23.44], ["M9", 284.28, 25.44], ["M9", 284.28, 27.44], ["M9", 284.28, 61.84], ["M9", 284.28, 63.84], ["M9", 284.28, 65.84], ["M9", 284.28, 67.84], ["M9", 284.28, 69.84], ["M9", 284.28, 71.84], ["M9", 284.28, 73.84], ["M9", 284.28, 75.84], ["M9", 284.28, 77.84], ["M9", 284.28, 112.24], ["M9", 284.28, 114.24], ["M9", 284.28, 116.24], ["M9", 284.28, 118.24], ["M9", 284.28, 120.24], ["M9", 284.28, 122.24], ["M9", 284.28, 124.24], ["M9", 284.28, 126.24], ["M9", 284.28, 128.24], ["M9", 284.28, 162.64], ["M9", 284.28, 164.64], ["M9", 284.28, 166.64], ["M9", 284.28, 168.64], ["M9", 284.28, 170.64], ["M9", 284.28, 172.64], ["M9", 284.28, 174.64], ["M9", 284.28, 176.64], ["M9", 284.28, 178.64]]
sources.VSS = [["M9", 7.08, 11.44], ["M9", 7.08, 13.44], ["M9", 7.08, 15.44], ["M9", 7.08, 17.44], ["M9", 7.08, 19.44], ["M9", 7.08, 21.44], ["M9", 7.08, 23.44], ["M9", 7.08, 25.44], ["M9", 7.08, 27.44], ["M9", 7.08, 61.84], ["M9", 7.08, 63.84], ["M9", 7.08, 65.84], ["M9", 7.08, 67.84], ["M9", 7.08, 69.84], ["M9", 7.08, 71.84], ["M9", 7.08, 73.84], ["M9", 7.08, 75.84], ["M9", 7.08, 77.84], ["M9", 7.08, 112.24], ["M9", 7.08, 114.24], ["M9", 7.08, 116.24], ["M9", 7.08, 118.24], ["M9", 7.08, 120.24], ["M9", 7.08, 122.24], ["M9", 7.08, 124.24], ["M9", 7.08, 126.24], ["M9", 7.08, 128.24], ["M9", 7.08, 162.64], ["M9", 7.08, 164.64], ["M9", 7.08, 166.64], ["M9", 7.08, 168.64], ["M9", 7.08, 170.64], ["M9", 7.08, 172.64], ["M9", 7.08, 174.64], ["M9", 7.08, 176.64], ["M9", 7.08, 178.64], ["M9", 57.48, 11.44], ["M9", 57.48, 13.44], ["M9", 57.48, 15.44], ["M9", 57.48, 17.44], ["M9", 57.48, 19.44], ["M9", 57.48, 21.44], ["M9", 57.48, 23.44], ["M9", 57.48, 25.44], ["M9", 57.48, 27.44], ["M9", 57.48, 61.84], ["M9", 57.48, 63.84], ["M9", 57.48, 65.84], ["M9", 57.48, 67.84], ["M9", 57.48, 69.84], ["M9", 57.48, 71.84], ["M9", 57.48, 73.84], ["M9", 57.48, 75.84], ["M9", 57.48, 77.84], ["M9", 57.48, 112.24], ["M9", 57.48, 114.24], ["M9", 57.48, 116.24], ["M9", 57.48, 118.24], ["M9", 57.48, 120.24], ["M9", 57.48, 122.24], ["M9", 57.48, 124.24], ["M9", 57.48, 126.24], ["M9", 57.48, 128.24], ["M9", 57.48, 162.64], ["M9", 57.48, 164.64], ["M9", 57.48, 166.64], ["M9", 57.48, 168.64], ["M9", 57.48, 170.64], ["M9", 57.48, 172.64], ["M9", 57.48, 174.64], ["M9", 57.48, 176.64], ["M9", 57.48, 178.64], ["M9", 107.88, 11.44], ["M9", 107.88, 13.44], ["M9", 107.88, 15.44], ["M9", 107.88, 17.44], ["M9", 107.88, 19.44], ["M9", 107.88, 21.44], ["M9", 107.88, 23.44], ["M9", 107.88, 25.44], ["M9", 107.88, 27.44], ["M9", 107.88, 61.84], ["M9", 107.88, 63.84], ["M9", 107.88, 65.84], ["M9", 107.88, 67.84], ["M9", 107.88, 69.84], ["M9", 107.88, 71.84], ["M9", 107.88, 73.84], ["M9", 107.88, 75.84], ["M9", 107.88, 77.84], ["M9", 107.88, 112.24], ["M9", 107.88, 114.24], ["M9", 107.88, 116.24], ["M9", 107.88, 118.24], ["M9", 107.88, 120.24], ["M9", 107.88, 122.24], ["M9", 107.88, 124.24], ["M9", 107.88, 126.24], ["M9", 107.88, 128.24], ["M9", 107.88, 162.64], ["M9", 107.88, 164.64], ["M9", 107.88, 166.64], ["M9", 107.88, 168.64], ["M9", 107.88, 170.64], ["M9", 107.88, 172.64], ["M9", 107.88, 174.64], ["M9", 107.88, 176.64], ["M9", 107.88, 178.64], ["M9", 158.28, 11.44], ["M9", 158.28, 13.44], ["M9", 158.28, 15.44], ["M9", 158.28, 17.44], ["M9", 158.28, 19.44], ["M9", 158.28, 21.44], ["M9", 158.28, 23.44], ["M9", 158.28, 25.44], ["M9", 158.28, 27.44], ["M9", 158.28, 61.84], ["M9", 158.28, 63.84], ["M9", 158.28, 65.84], ["M9", 158.28, 67.84], ["M9", 158.28, 69.84], ["M9", 158.28, 71.84], ["M9", 158.28, 73.84], ["M9", 158.28, 75.84], ["M9", 158.28, 77.84], ["M9", 158.28, 112.24], ["M9", 158.28, 114.24], ["M9", 158.28, 116.24], ["M9", 158.28, 118.24], ["M9", 158.28, 120.24], ["M9", 158.28, 122.24], ["M9", 158.28, 124.24], ["M9", 158.28, 126.24], ["M9", 158.28, 128.24], ["M9", 158.28, 162.64], ["M9", 158.28, 164.64], ["M9", 158.28, 166.64], ["M9", 158.28, 168.64], ["M9", 158.28, 170.64], ["M9", 158.28, 172.64], ["M9", 158.28, 174.64], ["M9", 158.28, 176.64], ["M9", 158.28, 178.64], ["M9", 208.68, 11.44], ["M9", 208.68, 13.44], ["M9", 208.68, 15.44], ["M9", 208.68, 17.44], ["M9", 208.68, 19.44], ["M9", 208.68, 21.44], ["M9", 208.68, 23.44], ["M9", 208.68, 25.44], ["M9", 208.68, 27.44], ["M9", 208.68, 61.84], ["M9", 208.68, 63.84], ["M9", 208.68, 65.84], ["M9", 208.68, 67.84], ["M9", 208.68, 69.84], ["M9", 208.68, 71.84], ["M9", 208.68, 73.84], ["M9", 208.68, 75.84], ["M9", 208.68, 77.84], ["M9", 208.68, 112.24], ["M9", 208.68, 114.24], ["M9", 208.68, 116.24], ["M9", 208.68, 118.24], ["M9", 208.68, 120.24], ["M9", 208.68, 122.24], ["M9", 208.68, 124.24], ["M9", 208.68, 126.24], ["M9", 208.68, 128.24], ["M9", 208.68, 162.64], ["M9", 208.68, 164.64], ["M9", 208.68, 166.64], ["M9", 208.68, 168.64], ["M9", 208.68, 170.64], ["M9", 208.68, 172.64], ["M9", 208.68, 174.64], ["M9", 208.68, 176.64], ["M9", 208.68, 178.64], ["M9", 259.08, 11.44], ["M9", 259.08, 13.44], ["M9", 259.08, 15.44], ["M9", 259.08, 17.44], ["M9", 259.08, 19.44], ["M9", 259.08, 21.44], ["M9", 259.08, 23.44], ["M9", 259.08, 25.44], ["M9", 259.08, 27.44], ["M9", 259.08, 61.84], ["M9", 259.08, 63.84], ["M9", 259.08, 65.84], ["M9", 259.08, 67.84], ["M9", 259.08, 69.84], ["M9", 259.08, 71.84], ["M9", 259.08, 73.84], ["M9", 259.08, 75.84], ["M9", 259.08, 77.84], ["M9", 259.08, 112.24], ["M9", 259.08, 114.24], ["M9", 259.08, 116.24], ["M9", 259.08, 118.24], ["M9", 259.08, 120.24], ["M9", 259.08, 122.24], ["M9", 259.08, 124.24], ["M9", 259.08, 126.24], ["M9", 259.08, 128.24], ["M9", 259.08, 162.64], ["M9", 259.08, 164.64], ["M9", 259.08, 166.64], ["M9", 259.08, 168.64], ["M9", 259.08, 170.64], ["M9", 259.08, 172.64], ["M9", 259.08, 174.64], ["M9", 259.08, 176.64], ["M9", 259.08, 178.64], ["M9", 309.48, 11.44], ["M9", 309.48, 13.44], ["M9", 309.48, 15.44], ["M9", 309.48, 17.44], ["M9", 309.48, 19.44], ["M9", 309.48, 21.44], ["M9", 309.48, 23.44], ["M9", 309.48, 25.44], ["M9", 309.48, 27.44], ["M9", 309.48, 61.84], ["M9", 309.48, 63.84], ["M9", 309.48, 65.84], ["M9", 309.48, 67.84], ["M9", 309.48, 69.84], ["M9", 309.48, 71.84], ["M9", 309.48, 73.84], ["M9", 309.48, 75.84], ["M9", 309.48, 77.84], ["M9", 309.48, 112.24], ["M9", 309.48, 114.24], ["M9", 309.48, 116.24], ["M9", 309.48, 118.24], ["M9", 309.48, 120.24], ["M9", 309.48, 122.24], ["M9", 309.48, 124.24], ["M9", 309.48, 126.24], ["M9", 309.48, 128.24], ["M9", 309.48, 162.64], ["M9", 309.48, 164.64], ["M9", 309.48, 166.64], ["M9", 309.48, 168.64], ["M9", 309.48, 170.64], ["M9", 309.48, 172.64], ["M9", 309.48, 174.64], ["M9", 309.48, 176.64], ["M9", 309.48, 178.64]]
