# Top-level layout settings, by stage (um unless noted)

# floorplan
set slice_instances {u_slice0 R0 u_slice1 MY u_slice2 MX u_slice3 R180}
set order_instance u_order
set max_channel 12.0
# Die strips west and east of the slices hold the links' edge repeaters and the side port buffers.
set side_strip 6.0
set site_width 0.054
set row_height 0.27
set macro_row_halo 0.54

# H-tree and station reservations
set clock_site_size {4.32 2.16}
set clock_leaf_offset 3.0
set station_utilization 0.5
set station_width 30.24
set stations {u_station_w2e north u_station_e2w south}
set link_region_margin 2.0
# Repeater columns along the links: a span over top rows is at most link_span_max long, and the
# last column of each east half stands link_order_gap west of u_order, whose width the span to
# the east strip has to cross with no cell under it.
set link_span_max 110.0
set link_column_width 6.48
set link_order_gap 12.0

# pins
set pin_pitch 0.128
set bus_pin_pitch 0.192
set pin_depth 0.4
set apb_groups {apb_ err_irq link_rst_n}
set link_margin 2.0
# The links run through the spine on consecutive free M6 tracks: w2e along its north side,
# e2w along its south side.
set link_track_step 1

# power grid
set rail_pitch 0.54
set top_m5_pitch 10.8
set mesh_width 1.0
set mesh_pitch 10.8
set mesh_via_rows 6
# the VDD and VSS straps on either side of a partition's centre line
set centre_strap_width 0.6
set centre_strap_spacing 0.5

# static drop
# Partition powers are estimates until each partition has a workload run of its own, and the
# bumps are a 40 um array with the rails alternating.
set max_drop_percent 2.0
set partition_power_w {iocu_slice 0.040 iocu_order 0.030}
set bump_pitch 40
set bump_size 16

# placement
# Repair before routing keeps these shares of each slew and capacitance limit in hand, in percent.
set slew_margin 15
set cap_margin 15
set place_density 0.35
# spine area at each mouth of the centre channel, and its cell density in percent
set mouth_depth 5.4
set mouth_margin 6.0
set mouth_density 30
# The link spans run on M6, with M7 for the jogs where their two repeaters sit on different rows.
# Kept to M6 alone, a jog over a slice found only the partitions' obstructed layers.
set link_layers M6-M7
set span_driver BUFx12f
set span_receiver BUFx4
set port_buffer BUFx4
set tap_distance 25
set signal_layers M2-M7

# clock tree
# Cells are named without their Vt, which comes from the first of VT_TAGS.
set htree_buffer BUFx16f
set htree_layer_first M6
set htree_layer_last M7
set clock_tree_buffers {BUFx4 BUFx8 BUFx12f BUFx16f}
set clock_max_skew 30
# Sign-off holds a port register's clock within 5% of the period (58.8 ps) of the mean arrival of
# the port registers at the slow corner. Useful skew stops this far from that mean, which leaves
# about 9 ps for the routed tree (ps).
set port_skew_limit 50
set tap_spread_limit 20
set insertion_limit 600
set flat_skew_limit 100
# register clock slew for partitions whose views have no tree yet (ps)
set placed_view_clock_slew 40
# one latency buffer, about its delay at the slow corner (ps)
set latency_step 20
set hold_margin 2
# From the tree on, repair times the outputs of the core clock this much tighter (ps). Flat
# timing takes its reference register in a slice, whose clock leaves the top's at the H-tree's
# split, and so credits about 35 ps less reconvergence pessimism to a path from the top's port
# registers than the top's own timing does with a reference under the top's tap.
set output_flow_margin 40

# route estimate
set layer_adjustment 0.25

# routing
# Global routing keeps less in hand than the kit's 0.25 where detailed routing needs less, and
# gcells of 0.57 um lose whole tracks to any cut. Over the partitions M6 and M7 carry only
# straight top wires on their own tracks. In the spine each M5 strap takes M2 and M4 tracks with
# its via stack at every rail, and with a reserve on top the crossings of the strap columns
# overflowed although the router still found free tracks there. The vertical layers M3 and M5
# keep part of the kit's reserve, and less of it since the south mouth of the centre channel
# was left one track over on three gcells in trials, when the links still ran over the slices.
set route_layer_adjustments {M2 0.0 M3 0.1 M4 0.0 M5 0.05 M6-M7 0.0}
set filler_cells {FILLER FILLERxp5}

# scan
# chains for each clock domain, numbered in this order from scan_in[0]
set scan_chains {clk 7 apb_pclk 1}
# longest minus shortest chain of one clock, in flops
set scan_length_spread 2
# The two-flop synchronizers stay plain flops outside the chains.
set scan_excluded {*_sync.stage*}

# ECO
# slew limit of the last repairs (ps; the constraints allow 250), share of each capacitance
# limit kept in hand (percent), and setup slack to aim for (ps)
set eco_max_transition 225
set eco_cap_margin 10
set eco_setup_margin 5
