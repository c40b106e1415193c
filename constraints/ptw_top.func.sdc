# Top constraints, functional mode

# Core and ring clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 35 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The leaf-cache SRAM views are typical only, so their arcs take a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Test controls
# Functional mode holds the reset synchronizers in use and the scan path off.
set_case_analysis 0 [get_ports test_mode]
# Clock gates follow their functional enables while scan_en is low.
set_case_analysis 0 [get_ports scan_en]

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set ring_reference [at_mean_arrival ring_clk]

# Miss ports
set_input_delay {*}$core_reference -max 600 [get_ports {miss_valid[*] miss_vpn[*] miss_tag[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {miss_valid[*] miss_vpn[*] miss_tag[*]}]
set_output_delay {*}$core_reference -max 600 [get_ports {miss_ready[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {miss_ready[*]}]

# Fill ports
set_output_delay {*}$core_reference -max 600 [get_ports {fill_valid[*] fill_tag[*] fill_ppn[*] fill_size[*] fill_perm[*] fill_fault[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {fill_valid[*] fill_tag[*] fill_ppn[*] fill_size[*] fill_perm[*] fill_fault[*]}]

# L2 read request and return
set_input_delay {*}$core_reference -max 420 [get_ports {l2_req_ready l2_rsp_valid l2_rsp_id[*] l2_rsp_data[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {l2_req_ready l2_rsp_valid l2_rsp_id[*] l2_rsp_data[*]}]
set_output_delay {*}$core_reference -max 420 [get_ports {l2_req_valid l2_req_line[*] l2_req_id[*] l2_rsp_ready}]
set_output_delay {*}$core_reference -min 0 [get_ports {l2_req_valid l2_req_line[*] l2_req_id[*] l2_rsp_ready}]

# Pass-through bus
set_input_delay {*}$core_reference -max 500 [get_ports {pass_in[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {pass_in[*]}]
set_output_delay {*}$core_reference -max 500 [get_ports {pass_out[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {pass_out[*]}]

# Scan ports
# The requirements budget no scan port (PUMICE-PTW architecture, section Top ports). In functional mode scan_en holds
# every chain, so these budgets only keep the chain wires buffered. The slices' 36 chains run straight from the north
# edge to the slices, up to 250 um, which missed a 600 ps budget at 900 MHz by over 100 ps after the clock tree; shift
# mode times the chains at their real 100 MHz.
set scan_port_max 300
set core_chains {}
for {set chain 0} {$chain < 47} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core_reference -max $scan_port_max $core_scan_in
set_input_delay {*}$core_reference -min 0 $core_scan_in
set_output_delay {*}$core_reference -max $scan_port_max $core_scan_out
set_output_delay {*}$core_reference -min 0 $core_scan_out

# The ring chain's ports, bit 47, belong to ring_clk
set_input_delay {*}$ring_reference -max $scan_port_max [get_ports {scan_in[47]}]
set_input_delay {*}$ring_reference -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$ring_reference -max $scan_port_max [get_ports {scan_out[47]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {scan_out[47]}]

# Register ring
set_input_delay {*}$ring_reference -max 4000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_reference -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_reference -max 4000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_reference -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# Asynchronous resets
# Each reset asserts asynchronously through its synchronizer, so it is bounded to one period of its clock and has no hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Register handshake between the ring and core domains
# Request, address and data are held until the acknowledge returns through two flops, so one core period bounds them.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Acknowledge and response data are held until the request falls through two ring flops, so one core period bounds them too.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
