# Synthesis

yosys -import
source flow/$::env(LEVEL)/setup.tcl
set build_dir build/$design
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $build_dir/reports

# Read cells, macros and hardened blocks as black boxes
set cell_libraries {}
foreach vt {LVT RVT} {
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    lappend cell_libraries $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_${release}.lib.gz
  }
}
set flop_library $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach file [concat $cell_libraries $flop_library $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib] {
  read_liberty -lib $file
}
foreach macro $macro_masters {
  read_liberty -lib $lib_dir/$macro.lib
}
foreach block $block_masters {
  read_verilog -lib build/$block/1_synth.v
}

# Elaborate the RTL
read_slang --threads 4 --top $design {*}$rtl_sources
hierarchy -check -top $design

# Map to generic logic
synth -top $design -flatten -run :fine
opt -full
memory_map
opt -full
techmap
opt -fast -purge

# Map flops to DFFHQNx1, which has the scan twin SDFHx1
set flop_dont_use {DFFHQx4* DFFHQNx2* DFFHQNx3* DFFLQ* SDF* ICG* DHL* DLL*}
dfflibmap -liberty $flop_library {*}[concat {*}[lmap cell $flop_dont_use {list -dont_use $cell}]]
opt -purge

# Map logic for the core clock, LVT and RVT only
# ABC runs without a load model, so that it adds no buffers or sizes. Placement repair buffers with real wires.
set logic_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL*}
abc -D 1111 {*}[concat {*}[lmap file $cell_libraries {list -liberty $file}]] {*}[concat {*}[lmap cell $logic_dont_use {list -dont_use $cell}]]

# Tie constants, one tie cell a pin so that no tie drives a port buffer tree, and buffer port feedthroughs
setundef -zero
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Report and write the netlist
tee -o $build_dir/reports/synth_stat.txt stat {*}[concat {*}[lmap file [concat $cell_libraries $flop_library] {list -liberty $file}]]
check -assert
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
