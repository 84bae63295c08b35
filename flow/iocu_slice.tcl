# Coherence slice, laid out as u_slice0 (south-west). The top mirrors the other three.

# routing
set signal_layers M2-M5
set clock_layers M4-M5

# floorplan
# The outline is sized for the placed netlist. Synthesis gives 10,391 um2 of
# cells, scan flops add 1,344 um2 (18,435 flops, 0.073 um2 each), and taps,
# ties, the scan-enable tree and repair add 6% to that in placement, so with
# 5,921 um2 of memories the slice holds 18,360 um2, or 35,310 um2 of core at
# 52%. Two slices, the 12 um centre channel and two 6 um side strips make the
# die width, which must be twice the die height, two slices plus the spine.
# The spine is 90 um tall, because the top's traffic between its west and
# east halves crosses the centre there, and a trial with 75.6 um had about
# 5,300 wires crossing where some 3,500 tracks fit. A core 114.48 um tall
# (die 116.64) then needs 308.4 um of width. The core is 309.26 um wide (die
# 311.42), sized for an earlier netlist, and the die is 646.9 x 323.5 um.
# u_order stands 79.9 um tall and 118.3 um wide, so 193 um of top area faces
# the east slices' inner corners, more than the port groups below that feed
# the spine centre take.
set utilization 0.52
set placement_growth 0.06
set core_width 309.258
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
# to the top's centre stay within the 193 um that face top area in the east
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
