include = ["signoff/ptw_slice.limits.toml", "signoff/ptw_slice.sources.toml"]
design = "designs/ptw_slice.json"

[vars]
workload = "full_load"

[[macro]]
name = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

[power]
workload = "+test=$workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

[files]
synth = "build/ptw_slice/1_synth.v"
odb = "build/ptw_slice/final.odb"
gds = "build/ptw_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ptw_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptw_slice.shift.sdc"]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice has no reset synchronizer to bypass; its reset register is a scanned flop fed by the top's synchronizer, which test_mode already bypasses"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the placement stage swaps every flop for its scan twin and stitches the chains, which the RTL leaves tied off"
