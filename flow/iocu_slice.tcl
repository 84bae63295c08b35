# Coherence slice, laid out as u_slice0 (south-west). The top mirrors the other three.

# routing
set signal_layers M2-M5
set clock_layers M4-M5

# floorplan
# The core width follows from the netlist at the target utilization. Cells
# grew by 16% from synthesis (with scan flops) to the routed layout of
# 01e7341, where cells, taps and memories took 19,610 um2. The core keeps its
# height of 114.48 um, so that the memory row and the port groups stay as they
# are, and comes to about 329.5 um wide. Two slices, the 12 um centre channel
# and two 6 um side strips make the top about 687 um wide, and the 2:1 die
# then leaves a spine of about 110 um between the north and south slices.
set utilization 0.52
set routed_growth 0.16
set core_width 0
set core_height 114.48
set core_margin 1.08

# Memories in one row on the south (outer) edge, west to east, flush with the
# east core edge so that the write-buffer pair sits nearest the inner corner.
# Each pair faces a vertical pin channel; a gap is a channel width in um.
# The way channels leave rows of 14 um inside the halos. Pairs that stand back
# to back keep 0.54 um apart, because place_macro moves each onto the tracks
# and their supply bars then broke the M4 spacing. The write-buffer
# channel carries 1,042 memory pins, and global routing overflowed at its
# mouth by 3,501 tracks at 24 um and by 17 at 30 um, so it is 32 um wide.
set macro_row_edge bottom
set macro_row_anchor east
set macro_row {
  {fakeram_256x64 0 MY} {gap 16.2} {fakeram_256x64 1 R0} {gap 0.54}
  {fakeram_256x64 2 MY} {gap 16.2} {fakeram_256x64 3 R0} {gap 0.54}
  {fakeram7_64x256 0 MY} {gap 32.0} {fakeram7_64x256 1 R0}
}
set macro_halo 1.0
set min_row_width 14.0

# Ports by interface, in um from the inner corner along the spine-facing
# edge, on M5 alone, because a mirrored copy puts M3 and M5 pins on the top's
# tracks only with different origins. The wide groups take every third track,
# so that the top's wires reach them without crowding, and all groups that go
# to the top's centre stay within the 224 um that face top area in the east
# slices. The dispatch lies over the ways. The channel-edge group
# (invalidates, snoop, fill and read returns, completions, CSRs and events)
# is on this edge too, because on the centre-channel edge its wires met the
# links and the H-tree trunk at the channel mouth, and the top's overflow
# there nearly halved when it moved. clk sits in the middle of the edge.
set port_origin {east north}
set port_groups {
  {top     0.5  20.0 {inv_* snp_* fill_* rret_* done_* cfg_* evt_*}}
  {top    20.0 100.0 {wd_*}}
  {top   100.0 190.0 {mreq_*}}
  {top   190.0 193.0 {rst_n scan_*}}
  {top   193.0 275.0 {disp_*}}
}
set clock_port {clk top 0.50}
set port_layers_horizontal M4
set port_layers_vertical M5

# power grid
set strap_pitch 5.4
set strap_width 0.12

# repair
# Repairs before routing keep these shares of each slew and capacitance limit in hand, in percent.
set slew_margin 15
set cap_margin 15

# placement
set place_density 0.62

# scan
# chains for each clock domain
set scan_chains {clk 4}
# longest minus shortest chain of one clock, in flops
set scan_length_spread 2

# clock tree
# Both partitions are built to one latency at the slow corner, so that the
# top's taps see equal insertion at every block.
set memory_clock_pins 6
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
