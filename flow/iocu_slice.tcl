# Coherence slice, laid out as u_slice0 (south-west). The top mirrors the other three.

# routing
set signal_layers M2-M5
set clock_layers M4-M5

# floorplan
set utilization 0.52
set core_height 75.6
# derived from the synthesized area until the outline is frozen
set core_width 0
set core_margin 1.08

# Memories in one row on the south (outer) edge, west to east, flush with the
# east core edge so that the write-buffer pair sits nearest the inner corner.
# Each pair faces a vertical pin channel; a gap is a channel width in um.
# The way channels leave rows of 14 um inside the halos. The write-buffer
# channel carries 1,042 memory pins, and global routing overflowed at its
# mouth by 3,501 tracks at 24 um and by 17 at 30 um, so it is 32 um wide.
set macro_row_edge bottom
set macro_row_anchor east
set macro_row {
  {fakeram_256x64 0 MY} {gap 16.2} {fakeram_256x64 1 R0}
  {fakeram_256x64 2 MY} {gap 16.2} {fakeram_256x64 3 R0}
  {fakeram7_64x256 0 MY} {gap 32.0} {fakeram7_64x256 1 R0}
}
set macro_halo 1.0
set min_row_width 14.0

# Ports by interface, in um from the inner corner along each edge, so that
# they stay at the corner whatever the width. The write data and the memory
# requests sit over the write-buffer channel, the dispatch over the ways.
# clk sits in the middle of the spine-facing edge.
set port_origin {east north}
set port_groups {
  {top     0.5  48.0 {wd_*}}
  {top    48.0 100.0 {mreq_*}}
  {top   100.0 200.0 {disp_*}}
  {top   200.0 215.0 {rst_n scan_*}}
  {right   0.5  26.0 {inv_* snp_* fill_* rret_* done_* cfg_* evt_*}}
}
set clock_port {clk top 0.50}
set port_layers_horizontal M4
set port_layers_vertical {M3 M5}

# power grid
set strap_pitch 5.4
set strap_width 0.12

# placement
set place_density 0.62

# scan
# chains for each clock domain
set scan_chains {clk 4}
