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
# The names are the top netlist's registers as sign-off printed them in its first whole run; synthesis gives the
# handshake's registers no names of their own.
[[crossing]]
scheme = "synchroniser"
from = ["_38017_", "_38036_"]
reason = "the request (ring to core) and the acknowledge (core to ring), each into a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n", "core_rst_n"]
reason = "each reset asserts asynchronously and releases through its own two-flop synchroniser"

[[crossing]]
scheme = "qualified"
# The ring chain's last register drives the net that scan stitching named scan_out[47].
from = [
  "scan_out[47]",
  "_36465_", "_36476_", "_36487_", "_36498_", "_36509_", "_36520_", "_36531_", "_36542_",
  "_36553_", "_36564_", "_36575_", "_36586_", "_36597_", "_36608_", "_36619_", "_36630_",
  "_36641_", "_36652_", "_36663_", "_36674_", "_36685_", "_36696_", "_36707_", "_36718_",
  "_36729_", "_36740_", "_36751_", "_36762_", "_36773_", "_36784_", "_36795_", "_36806_",
  "_36817_", "_36828_", "_36839_", "_36850_", "_36861_", "_36872_", "_36883_", "_36894_",
  "_37483_", "_37484_", "_37486_", "_37487_", "_37488_", "_37489_", "_37490_", "_37491_",
  "_37492_", "_37493_", "_37494_", "_37495_", "_37497_", "_37498_", "_37499_", "_37500_",
  "_37501_", "_37502_", "_37503_", "_37504_", "_37505_", "_37506_", "_37508_", "_37509_",
  "_37510_", "_37511_", "_37512_", "_37513_", "_37514_", "_37515_", "_37516_", "_37517_",
  "_37519_", "_37520_", "_37521_", "_37522_", "_37523_", "_37524_", "_37525_", "_37526_",
  "_37527_", "_37997_", "_37998_", "_37999_", "_38000_", "_38001_", "_38002_", "_38003_",
  "_38004_", "_38005_", "_38006_", "_38007_", "_38008_", "_38009_", "_38010_", "_38011_",
  "_38012_", "_38013_", "_38014_", "_38015_", "_38016_", "_38025_", "_38026_", "_38027_",
  "_38028_", "_38029_", "_38030_", "_38031_", "_38032_",
]
reason = "the ring node holds request, address and data until the acknowledge returns, and the core takes them only on the synchronised request; the core holds the response until the request falls, and the ring takes it on the synchronised acknowledge"
