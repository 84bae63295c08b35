# Coherence slice, functional mode (ps, fF)

# clock
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The kit's directory and write-buffer memories have a typical view only, so they get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
# Typical view only, as above.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
# Typical view only, as above.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
# Typical view only, as above.
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Scan is held off in this mode, so the scan muxes pass functional data only.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# loads and drivers
# The slice's timing views are written from this file without its set_driving_cell line,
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
# reserve of about 100 ps for clock arrival differences between levels. A flop's
# clock-to-output is about 90 ps at the slow corner, so every share below leaves room for a few
# buffers. The external delay on a pin is all that the slice does not own. Each input also
# carries a minimum of 10 ps, the shortest wire between levels (about 40 um) at the fast corner,
# so hold at the pins is fixed inside the slice.

# write data from the inbound register
# The inbound register sits at the spine centre, up to about 120 um from our pins at the inner
# corner, so the wire takes 60 ps. The 981 ps left after the reserve are split evenly, so each
# side owns about 490 ps and sees 650 ps outside.
set wd [get_ports {wd_valid wd_tag* wd_write wd_ordered wd_domain* wd_data*}]
set_input_delay {*}$core -max 650 $wd
set_input_delay {*}$core -min 10 $wd

# dispatch from the ordering engine
# The engine's pins face west from the spine east, up to about 160 um from a west slice's inner
# corner, so the wire takes 80 ps. The set index goes straight from these pins to the four
# directory ways along the outer edge, with their 50 ps setup and the hold buffers in front of
# them, so the slice owns 561 ps of the crossing and the engine 401 ps.
set disp_in [get_ports {disp_valid disp_tag* disp_line* disp_write disp_ordered disp_mode*
    disp_domain* disp_stamp* disp_be*}]
set_input_delay {*}$core -max 580 $disp_in
set_input_delay {*}$core -min 10 $disp_in

# dispatch hold to the ordering engine
# Same route of 160 um as dispatch, flop to flop, so the two sides own 481 ps each.
set_output_delay {*}$core -max 660 [get_ports disp_hold]
set_output_delay {*}$core -min 0 [get_ports disp_hold]

# snoop responses, fill requests and write acknowledgements
# The top's steering registers sit at the spine centre, about 120 um away. Shared as for wd_.
set steered [get_ports {snp_valid snp_cluster* snp_entry* fill_valid fill_cluster* fill_line*
    rret_valid rret_tag*}]
set_input_delay {*}$core -max 650 $steered
set_input_delay {*}$core -min 10 $steered

# memory requests and invalidates to the north arbiter
# The arbiter sits at the spine centre, about 120 um away. Shared as for wd_.
set north_out [get_ports {mreq_valid mreq_ordered mreq_tag* mreq_line* mreq_write mreq_hint*
    mreq_be* mreq_data* mreq_ord_ready* inv_valid inv_kind* inv_mask* inv_line* inv_entry*
    inv_ontime inv_stamp*}]
set north_in [get_ports {mreq_taken mreq_release inv_taken inv_credit}]
set_output_delay {*}$core -max 650 $north_out
set_output_delay {*}$core -min 0 $north_out
set_input_delay {*}$core -max 650 $north_in
set_input_delay {*}$core -min 10 $north_in

# completions and freed lines
# done_line also feeds the occupancy counters of the mode scoring at the spine west, up to
# about 250 um away, so the whole group takes that route: 125 ps of wire and 451 ps for each
# side. The completion credit comes from the response merge at the spine centre, as for wd_.
set done_out [get_ports {done_line done_line_domain* done_cpl_valid done_cpl_tag* done_fill}]
set_output_delay {*}$core -max 690 $done_out
set_output_delay {*}$core -min 0 $done_out
set_input_delay {*}$core -max 650 [get_ports done_cpl_credit]
set_input_delay {*}$core -min 10 [get_ports done_cpl_credit]

# configuration and events
# The CSRs and the mode scoring sit at the spine west, up to about 250 um from our pins, so
# the wire takes 125 ps and each side owns 451 ps.
set cfg [get_ports {cfg_inject_valid cfg_inject_way* cfg_inject_double cfg_flush_valid
    cfg_flush_set*}]
set evt [get_ports {evt_lookup evt_lookup_domain* evt_lookup_miss evt_corrected
    evt_uncorrectable evt_init_done}]
set_input_delay {*}$core -max 690 $cfg
set_input_delay {*}$core -min 10 $cfg
set_output_delay {*}$core -max 690 $evt
set_output_delay {*}$core -min 0 $evt

# reset
# rst_n is synchronous and comes from the last stage of the top's reset pipeline, which may sit
# up to about 250 um away (125 ps). The top's register owns 300 ps, and the slice owns the
# remaining 611 ps, because its own buffer tree must reach every register of the slice.
set_input_delay {*}$core -max 530 [get_ports rst_n]
set_input_delay {*}$core -min 10 [get_ports rst_n]

# scan ports
# Idle in this mode but still connected to the scan muxes. The top's chains pass through the
# spine centre, so they are shared as for wd_.
set scan_in [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core -max 650 $scan_in
set_input_delay {*}$core -min 10 $scan_in
set_output_delay {*}$core -max 650 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
