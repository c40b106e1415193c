# Slice constraints, scan shift mode

# Core clock at the shift rate
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their arcs take a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x28 */fakeram7_64x256 */fakeregfile_64x64 */fakeregfile_128x64}]

# Test controls
# Every clock gate is forced open and every flop takes its scan input while shifting.
set_case_analysis 1 [get_ports scan_en]

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set shift_port_max 5000

# Scan chains
set_input_delay {*}$core_reference -max $shift_port_max [get_ports {scan_in[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max $shift_port_max [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[*]}]

# Functional ports from and to the spine, which shifts with the slice
set functional_inputs [get_ports {core_rst_n test_mode wake root_ppn[*] pwc_enable flush new_valid new_vpn[*] new_port[*] new_tag[*] rd_credit line_valid line_walk[*] line_data[*] done_credit fault_credit resume_valid resume_walk[*] resume_abort}]
set functional_outputs [get_ports {new_credit rd_valid rd_line[*] rd_walk[*] line_credit done_valid done_port[*] done_tag[*] done_ppn[*] done_size done_perm[*] done_fault done_old leaf_fill_valid leaf_fill_vpn[*] leaf_fill_ppn[*] leaf_fill_perm[*] fault_valid fault_walk[*] fault_vpn[*] fault_port[*] fault_tag[*] fault_level[*] fault_reason[*] old_live}]
set_input_delay {*}$core_reference -max $shift_port_max $functional_inputs
set_input_delay {*}$core_reference -min 0 $functional_inputs
set_output_delay {*}$core_reference -max $shift_port_max $functional_outputs
set_output_delay {*}$core_reference -min 0 $functional_outputs
