# Ordering engine, functional mode (ps, fF)

# clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The header and byte-enable memories have a typical view only, so they get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
# Typical view only, as above.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Scan is held off in this mode, so the scan muxes pass functional data only.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# loads and drivers
# The engine's timing views are written from this file without its set_driving_cell line,
# because write_timing_model would count the driver into every arc.
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# port budgets
# Every boundary runs from a register on one side to a register on the other. A crossing has
# 1141 ps (the period less 35 ps of setup uncertainty), which we share between the sending level,
# the top's wire at about 0.5 ps/um with repeaters at the slow corner, the receiving level, and a
# reserve of about 100 ps for clock arrival differences between levels. A flop's clock-to-output
# is about 90 ps at the slow corner, so every share below leaves room for a few buffers. The
# external delay on a pin is all that the engine does not own. Each input also carries a minimum
# of 10 ps, the shortest wire between levels (about 40 um) at the fast corner, so hold at the
# pins is fixed inside the engine.

# accepted requests from the inbound register
# The inbound register sits at the spine centre and our pins face west, about 120 um apart, so
# the wire takes 60 ps. The 981 ps left after the reserve are split evenly, so each side owns
# about 490 ps and sees 650 ps outside.
set req [get_ports {req_valid req_header* req_mode* req_stamp* req_be*}]
set_input_delay {*}$core -max 650 $req
set_input_delay {*}$core -min 10 $req

# dispatch to the slices
# The farthest slice pins, at a west slice's inner corner, are about 160 um away (80 ps). The
# slice sends the set index straight into its directory memories, so it owns 561 ps of the
# crossing and the engine 401 ps, which leaves 740 ps outside our pins.
set disp_out [get_ports {disp_valid* disp_tag* disp_line* disp_write disp_ordered disp_mode*
    disp_domain* disp_stamp* disp_be*}]
set_output_delay {*}$core -max 740 $disp_out
set_output_delay {*}$core -min 0 $disp_out

# dispatch hold from the slices
# Same route of 160 um, flop to flop, so the two sides own 481 ps each.
set_input_delay {*}$core -max 660 [get_ports disp_hold*]
set_input_delay {*}$core -min 10 [get_ports disp_hold*]

# retirement from the north arbiter
# The arbiter sits at the spine centre, about 120 um away. Shared as for req_.
set ret [get_ports {ret_valid ret_tag*}]
set_input_delay {*}$core -max 650 $ret
set_input_delay {*}$core -min 10 $ret

# freed queue entries to the credit counters
# The counters sit at the spine centre, about 120 um away. Shared as for req_.
set done [get_ports {done_order_free done_bypass_free}]
set_output_delay {*}$core -max 650 $done
set_output_delay {*}$core -min 0 $done

# reset
# rst_n is synchronous and comes from the last stage of the top's reset pipeline, which may sit
# up to about 250 um away (125 ps). The top's register owns 300 ps, and the engine owns the
# remaining 611 ps, because its own buffer tree must reach every register of the engine.
set_input_delay {*}$core -max 530 [get_ports rst_n]
set_input_delay {*}$core -min 10 [get_ports rst_n]

# scan ports
# Idle in this mode but still connected to the scan muxes. The top's chains pass through the
# spine centre, so they are shared as for req_.
set scan_in [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core -max 650 $scan_in
set_input_delay {*}$core -min 10 $scan_in
set_output_delay {*}$core -max 650 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
