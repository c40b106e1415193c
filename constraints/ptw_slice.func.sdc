# Slice constraints, functional mode

# Core clock
create_clock -name core_clk -period 1111 [get_ports core_clk]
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
# Clock gates follow their functional enables while scan_en is low.
set_case_analysis 0 [get_ports scan_en]

# Boundary drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival core_clk]
set spine_input_max 500
set spine_output_max 700

# Reset, test mode, wake and configuration from the spine
set_input_delay {*}$core_reference -max $spine_input_max [get_ports {core_rst_n test_mode wake root_ppn[*] pwc_enable flush}]
set_input_delay {*}$core_reference -min 0 [get_ports {core_rst_n test_mode wake root_ppn[*] pwc_enable flush}]

# Walk intake
set_input_delay {*}$core_reference -max $spine_input_max [get_ports {new_valid new_vpn[*] new_port[*] new_tag[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {new_valid new_vpn[*] new_port[*] new_tag[*]}]
set_output_delay {*}$core_reference -max $spine_output_max [get_ports new_credit]
set_output_delay {*}$core_reference -min 0 [get_ports new_credit]

# L2 reads and line return
set_output_delay {*}$core_reference -max $spine_output_max [get_ports {rd_valid rd_line[*] rd_walk[*] line_credit}]
set_output_delay {*}$core_reference -min 0 [get_ports {rd_valid rd_line[*] rd_walk[*] line_credit}]
set_input_delay {*}$core_reference -max $spine_input_max [get_ports {rd_credit line_valid line_walk[*] line_data[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {rd_credit line_valid line_walk[*] line_data[*]}]

# Completions and leaf fills
set_output_delay {*}$core_reference -max $spine_output_max [get_ports {done_valid done_port[*] done_tag[*] done_ppn[*] done_size done_perm[*] done_fault done_old old_live}]
set_output_delay {*}$core_reference -min 0 [get_ports {done_valid done_port[*] done_tag[*] done_ppn[*] done_size done_perm[*] done_fault done_old old_live}]
set_output_delay {*}$core_reference -max $spine_output_max [get_ports {leaf_fill_valid leaf_fill_vpn[*] leaf_fill_ppn[*] leaf_fill_perm[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {leaf_fill_valid leaf_fill_vpn[*] leaf_fill_ppn[*] leaf_fill_perm[*]}]
set_input_delay {*}$core_reference -max $spine_input_max [get_ports done_credit]
set_input_delay {*}$core_reference -min 0 [get_ports done_credit]

# Fault records and resume
set_output_delay {*}$core_reference -max $spine_output_max [get_ports {fault_valid fault_walk[*] fault_vpn[*] fault_port[*] fault_tag[*] fault_level[*] fault_reason[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {fault_valid fault_walk[*] fault_vpn[*] fault_port[*] fault_tag[*] fault_level[*] fault_reason[*]}]
set_input_delay {*}$core_reference -max $spine_input_max [get_ports {fault_credit resume_valid resume_walk[*] resume_abort}]
set_input_delay {*}$core_reference -min 0 [get_ports {fault_credit resume_valid resume_walk[*] resume_abort}]

# Scan ports
set_input_delay {*}$core_reference -max $spine_input_max [get_ports {scan_in[*]}]
set_input_delay {*}$core_reference -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core_reference -max $spine_output_max [get_ports {scan_out[*]}]
set_output_delay {*}$core_reference -min 0 [get_ports {scan_out[*]}]
