# Ordering engine, on the spine east of the centre

# routing
set signal_layers M2-M5
set clock_layers M4-M5

# floorplan
# The slices leave a spine about 110.7 um tall. Channels of about 6 um above
# and below leave u_order a core 96.39 um tall (357 rows), so that it stays
# narrow and the top keeps room in the east half of the spine, where the
# slices' inner corners are. The width follows from the netlist at 55%. Cells
# grew by 17% from synthesis (with scan flops) to the routed layout in this
# outline, where cells, taps and memories took 5,701 um2 of 10,160 (56.1%).
set utilization 0.55
set routed_growth 0.17
set core_width 0
set core_height 96.39
set core_margin 1.08

# Header and byte-enable memories at the east end, both with pins facing west.
# The eastern one faces a channel that holds its registers.
set macro_row_edge middle
set macro_row_anchor east
set macro_row {
  {fakeregfile_128x64 0 R0} {gap 16.2} {fakeregfile_128x64 1 R0}
}
set macro_halo 1.0
set pin_edge_blockage {{M3 M5} 0.3}
set min_row_width 14.0

# Every port is on the west edge, which faces the spine centre, in um from
# its north end.
set port_origin {west north}
set port_groups {
  {left  0.5  6.0 {ret_* done_*}}
  {left  6.0 43.5 {disp_*}}
  {left 44.0 47.0 {rst_n scan_*}}
  {left 47.5 96.0 {req_*}}
}
set clock_port {clk left 0.50}
set port_layers_horizontal M4
set port_layers_vertical {M3 M5}

# power grid
set strap_pitch 5.4
set strap_width 0.12

# repair
# Repairs before routing keep these shares of each slew and capacitance limit in hand, in percent.
set slew_margin 15
set cap_margin 15

# placement
set place_density 0.65

# scan
# chains for each clock domain
set scan_chains {clk 4}
# longest minus shortest chain of one clock, in flops
set scan_length_spread 2

# clock tree
set memory_clock_pins 4
set clock_cluster_size 24
set clock_cluster_diameter 40
set clock_target_latency 300
set clock_latency_step 12
set clock_leaf_slew 35
# leaves for memory clocks arrive at most this much before the registers' mean (ps)
set memory_leaf_window 25
set hold_margin 5

# global route
set route_layer_adjustment 0.25

# ECO
# slew limit of the last repairs (ps; the constraints allow 250), share of each capacitance
# limit kept in hand (percent), and setup slack to aim for (ps)
set eco_max_transition 225
set eco_cap_margin 10
set eco_setup_margin 5
