# Kongur-IOCU top level, scan shift mode (ps, fF)

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Shift holds scan enable and test mode high for the whole pattern load, which selects the scan
# path at every register and forces the clock gates on.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# loads and drivers
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# scan chains
# The tester owns 4.0 ns of the 10 ns shift cycle at each pin. Chains stay inside one clock
# domain, and each chain's pins are timed against its own clock: chains 0 to 6 are clk's and
# chain 7 is apb_pclk's.
set scan_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6]}]
set scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6]}]
set_input_delay {*}$core -max 4000 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 4000 $scan_out
set_output_delay {*}$core -min 0 $scan_out
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]

# functional ports of the clk domain
# They keep the tester's 4.0 ns as well, against the same clock as in functional mode.
set core_in [get_ports {rc_req_valid rc_req_header* rc_req_be* rc_req_data* rc_cpl_ready
    mesh_req_credit mesh_inv_credit mesh_rsp_valid mesh_rsp_header* mesh_rsp_data*
    mesh_snp_valid mesh_snp_header* mesh_fill_valid mesh_fill_header*
    link_w2e_in_valid link_w2e_in_data* link_w2e_out_ready
    link_e2w_in_valid link_e2w_in_data* link_e2w_out_ready link_rst_n}]
set core_out [get_ports {rc_req_ready rc_cpl_valid rc_cpl_header* rc_cpl_data* rc_active
    mesh_req_valid mesh_req_header* mesh_req_be* mesh_req_data* mesh_inv_valid mesh_inv_header*
    mesh_rsp_credit mesh_snp_credit mesh_fill_credit mesh_active
    link_w2e_in_ready link_w2e_out_valid link_w2e_out_data*
    link_e2w_in_ready link_e2w_out_valid link_e2w_out_data* err_irq}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# APB port
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# resets
# Both resets stay asynchronous inputs of their synchronizers in this mode. The bound is one
# shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
# The input is asynchronous and has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]
# Asynchronous input of the APB reset synchronizer, bounded to one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports apb_presetn]
# The input is asynchronous and has no hold relation to any clock.
set_false_path -hold -from [get_ports apb_presetn]

# crossings between clk and apb_pclk
# The two clocks still come from separate pins and are not aligned by the tester. Functional
# paths between them belong to the APB handshake as in functional mode, bounded to one shift
# period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks apb_pclk]
# Handshake path into the clk domain, bounded as above.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks apb_pclk] -to [get_clocks clk]
# The clocks are unrelated and the synchronizers set the order, so hold between them is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# The same for the other direction.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
