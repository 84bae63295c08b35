# Kongur-IOCU top level, functional mode (ps, fF)

# clocks
create_clock -name clk -period 1176 [get_ports clk]
create_clock -name apb_pclk -period 10000 [get_ports apb_pclk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Scan is held off in this mode, so the scan muxes pass functional data only.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# loads and drivers
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival apb_pclk]

# south port, root complex
# The root complex owns 470 ps of the cycle on each side. That leaves 671 ps between our port
# registers at the spine centre and the pins at the middle of the south edge, about 110 um away.
set rc_in [get_ports {rc_req_valid rc_req_header* rc_req_be* rc_req_data* rc_cpl_ready}]
set rc_out [get_ports {rc_req_ready rc_cpl_valid rc_cpl_header* rc_cpl_data* rc_active}]
set_input_delay {*}$core -max 470 $rc_in
set_input_delay {*}$core -min 0 $rc_in
set_output_delay {*}$core -max 470 $rc_out
set_output_delay {*}$core -min 0 $rc_out

# north port, mesh stop
# The mesh stop owns 590 ps on each side, which leaves 551 ps for the straight run on M7 from
# the north edge over a north slice to the arbiter and steering registers at the spine centre.
set mesh_in [get_ports {mesh_req_credit mesh_inv_credit mesh_rsp_valid mesh_rsp_header* mesh_rsp_data*
    mesh_snp_valid mesh_snp_header* mesh_fill_valid mesh_fill_header*}]
set mesh_out [get_ports {mesh_req_valid mesh_req_header* mesh_req_be* mesh_req_data* mesh_inv_valid
    mesh_inv_header* mesh_rsp_credit mesh_snp_credit mesh_fill_credit mesh_active}]
set_input_delay {*}$core -max 590 $mesh_in
set_input_delay {*}$core -min 0 $mesh_in
set_output_delay {*}$core -max 590 $mesh_out
set_output_delay {*}$core -min 0 $mesh_out

# pass-through link and its reset
# The neighbour takes 640 ps before our input pins and needs 530 ps after our output pins. A
# station at the die centre then has 501 ps from an edge pin and 611 ps to the other edge, and
# each leg is about 225 um of M6 over the slices, roughly 115 ps with repeaters. link_rst_n is
# synchronous to clk and comes with the west link, so it takes the same input budget.
set link_in [get_ports {link_w2e_in_valid link_w2e_in_data* link_w2e_out_ready
    link_e2w_in_valid link_e2w_in_data* link_e2w_out_ready link_rst_n}]
set link_out [get_ports {link_w2e_in_ready link_w2e_out_valid link_w2e_out_data*
    link_e2w_in_ready link_e2w_out_valid link_e2w_out_data*}]
set_input_delay {*}$core -max 640 $link_in
set_input_delay {*}$core -min 0 $link_in
set_output_delay {*}$core -max 530 $link_out
set_output_delay {*}$core -min 0 $link_out

# error interrupt
set_output_delay {*}$core -max 470 [get_ports err_irq]
set_output_delay {*}$core -min 0 [get_ports err_irq]

# scan ports
# They are idle in this mode but still reach registers through the scan muxes, so they get the
# block's default budget of 470 ps.
# Chain 7 is the apb_pclk chain, so its pins are timed against apb_pclk.
set scan_in [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
    scan_in[5] scan_in[6]}]
set scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
    scan_out[6]}]
set_input_delay {*}$core -max 470 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set_output_delay {*}$core -max 470 $scan_out
set_output_delay {*}$core -min 0 $scan_out
set_input_delay {*}$apb -max 470 [get_ports {scan_in[7]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 470 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[7]}]

# APB port
# The APB master owns 4.0 ns of the 10 ns cycle on each side, and the APB registers sit at the
# spine west, next to the pins.
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 4000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# resets
# rst_n and apb_presetn are asynchronous and each drives only its own reset synchronizer.
# Their wires are bounded to one period of the clock they reset, and the hold check is dropped
# because the synchronizer, not the arrival time, decides the cycle in which reset ends.
set_max_delay -ignore_clock_latency 1176 -from [get_ports rst_n]
# The input is asynchronous and has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]
# Asynchronous input of the APB reset synchronizer, bounded to one apb_pclk period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports apb_presetn]
# The input is asynchronous and has no hold relation to any clock.
set_false_path -hold -from [get_ports apb_presetn]

# crossings between clk and apb_pclk
# Every path between the clocks belongs to the APB handshake: request and acknowledge go through
# two-flop synchronizers, and address, write data and read data wait in holding registers until
# the synchronized handshake qualifies them. The bound of one clk period keeps each held value
# ahead of the request that qualifies it.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks clk] -to [get_clocks apb_pclk]
# Handshake path into the clk domain, bounded as above.
set_max_delay -ignore_clock_latency 1176 -from [get_clocks apb_pclk] -to [get_clocks clk]
# The clocks are unrelated and the synchronizers set the order, so hold between them is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]
# The same for the other direction.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
