# Netlist of a placed or routed database

source flow/lib/views.tcl
source flow/$::env(LEVEL)/setup.tcl

# Read the database with its timing views, so that every pin has a direction
read_db $::env(DATABASE)
read_libraries SS

# Write the cells and their connections, without supplies
file mkdir [file dirname $::env(NETLIST)]
write_verilog $::env(NETLIST)
puts "scan-netlist: wrote $::env(NETLIST) from $::env(DATABASE)"
