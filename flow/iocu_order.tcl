# Ordering engine, on the spine east of the centre

# routing
set signal_layers M2-M5
set clock_layers M4-M5

# floorplan
set utilization 0.55
# The spine is about 48 um tall, less the channels to the slices.
set core_height 43.2
# derived from the synthesized area until the outline is frozen
set core_width 0
set core_margin 1.08

# Header and byte-enable memories at the east end, both with pins facing west.
# The eastern one faces a channel that holds its registers.
set macro_row_edge middle
set macro_row_anchor east
set macro_row {
  {fakeregfile_128x64 0 R0} {gap 16.2} {fakeregfile_128x64 1 R0}
}
set macro_halo 1.0
set min_row_width 14.0

# Every port is on the west edge, which faces the spine centre, in um from
# its north end.
set port_origin {west north}
set port_groups {
  {left  0.5  4.5 {ret_* done_*}}
  {left  4.5 21.5 {disp_*}}
  {left 22.5 25.5 {rst_n scan_*}}
  {left 26.5 44.5 {req_*}}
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
