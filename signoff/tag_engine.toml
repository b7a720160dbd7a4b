include = "signoff/tag_engine.limits.toml"
design = "designs/tag_engine.json"

[files]
synth = "build/tag_engine/results/asap7/tag_engine/base/1_2_yosys.v"
odb = "build/tag_engine/results/asap7/tag_engine/base/6_final.odb"
gds = "build/tag_engine/results/asap7/tag_engine/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tag_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tag_engine.shift.sdc"]

# Partition port budgets: every port is registered inside, and a bus station at the top drives
# or takes it, so 420 ps of the period are left inside for the port path.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 4

[[macro]]
name = "fakeregfile_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "build/views/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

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
