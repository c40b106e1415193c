include = ["signoff/ptw_top.limits.toml", "signoff/ptw_top.sources.toml"]
design = "designs/ptw_top.json"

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

[[macro]]
name = "ptw_slice"
lef = "build/ptw_slice/ptw_slice.lef"
gds = "build/ptw_slice/final.gds"
lib = { slow = "build/ptw_slice/ptw_slice_SS.lib", typical = "build/ptw_slice/ptw_slice_TT.lib", fast = "build/ptw_slice/ptw_slice_FF.lib" }

[power]
workload = "+test=$workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

[files]
synth = "build/ptw_top/1_synth.v"
odb = "build/ptw_top/final.odb"
gds = "build/ptw_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ptw_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ptw_top.shift.sdc"]

# The requirements budget no scan port; in func scan_en holds the chains, and 300 ps keeps their wires buffered
# (constraints/ptw_top.func.sdc, section Scan ports)
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "ring_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[coverage.exclude]]
module = "ptw_ring_node"
text = ["default: begin"]
reason = "state is loaded only with the six codes of state_t, so codes 6 and 7 never occur"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the placement stage swaps every flop for its scan twin and stitches the chains, which the RTL leaves tied off"

# Register handshake between the ring and core domains (PUMICE-PTW architecture, section Clocks, resets and test).
# Synthesis names these flops after the wires they drive (request_reg, request_data_reg[0] and so on), and the scan
# swap at placement keeps each flop's name.
[[crossing]]
scheme = "synchroniser"
from = ["request_reg", "acknowledge_reg"]
reason = "the request (ring to core) and the acknowledge (core to ring), each into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n", "core_rst_n"]
reason = "each reset asserts asynchronously and releases through its own two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["request_write_reg", "request_addr_reg", "request_data_reg", "response_data_reg"]
reason = "the ring node holds request, address and data until the acknowledge returns, and the core takes them only on the synchronised request; the core holds the response until the request falls, and the ring takes it on the synchronised acknowledge"
