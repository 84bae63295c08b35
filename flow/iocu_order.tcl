# Ordering engine, on the spine east of the centre

# routing
set signal_layers M2-M5
set clock_layers M4-M5

# floorplan
# The slices leave a spine 90.18 um tall. Channels of 5.13 um above and below
# leave u_order a core 77.76 um tall (die 79.92). Synthesis gives 3,680 um2 of
# cells, scan flops add 437 um2 (5,990 flops), and placement added 7% to
# that, so with 562 um2 of memories u_order holds 4,967 um2, or 9,031 um2 of
# core at 55%, and a core 116.15 um wide (die 118.31).
set utilization 0.55
set placement_growth 0.07
set core_width 116.154
set core_height 77.76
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
  {left  0.5  5.0 {ret_* done_*}}
  {left  5.0 35.0 {disp_*}}
  {left 35.5 38.5 {rst_n scan_*}}
  {left 39.0 78.0 {req_*}}
}
set clock_port {clk left 0.50}
set port_layers_horizontal M4
set port_layers_vertical {M3 M5}

# power grid
set strap_pitch 5.4
set strap_width 0.12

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
