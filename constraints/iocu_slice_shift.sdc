# Coherence slice, scan shift mode (ps, fF)

# clock
create_clock -name clk -period 10000 [get_ports clk]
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

# Shift holds scan enable and test mode high for the whole pattern load, which selects the scan
# path at every register and forces the clock gates on.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# loads and drivers
# The slice's timing views are written from this file without its set_driving_cell line,
# because write_timing_model would count the driver into every arc.
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_max_transition 250 [current_design]
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# scan chains
# The top passes 4.0 ns of the 10 ns shift cycle to each chain's ends, as at its own pins. A
# chain that crosses into the slice has a lockup latch at the top, so hold across the boundary
# is the same as in functional mode and inputs keep their 10 ps minimum.
set scan_in [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core -max 4000 $scan_in
set_input_delay {*}$core -min 10 $scan_in
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# functional ports
# Only the scan path and the memories' pins see them in this mode, so they take the same 4.0 ns.
set inputs [get_ports {rst_n wd_valid wd_tag* wd_write wd_ordered wd_domain* wd_data*
    disp_valid disp_tag* disp_line* disp_write disp_ordered disp_mode* disp_domain* disp_stamp*
    disp_be* snp_valid snp_cluster* snp_entry* fill_valid fill_cluster* fill_line* rret_valid
    rret_tag* mreq_taken mreq_release inv_taken inv_credit done_cpl_credit cfg_inject_valid
    cfg_inject_way*
    cfg_inject_double cfg_flush_valid cfg_flush_set*}]
set outputs [get_ports {disp_hold mreq_valid mreq_ordered mreq_tag* mreq_line* mreq_write
    mreq_hint* mreq_be* mreq_data* mreq_ord_ready* inv_valid inv_kind* inv_mask* inv_line*
    inv_entry* inv_ontime inv_stamp* done_line done_line_domain* done_cpl_valid done_cpl_tag*
    done_fill evt_lookup evt_lookup_domain* evt_lookup_miss evt_corrected evt_uncorrectable
    evt_init_done}]
set_input_delay {*}$core -max 4000 $inputs
set_input_delay {*}$core -min 10 $inputs
set_output_delay {*}$core -max 4000 $outputs
set_output_delay {*}$core -min 0 $outputs
