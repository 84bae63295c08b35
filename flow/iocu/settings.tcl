# Top-level layout settings, by stage (um unless noted)

# floorplan
set slice_instances {u_slice0 R0 u_slice1 MY u_slice2 MX u_slice3 R180}
set order_instance u_order
set max_channel 12.0
# Die strips west and east of the slices hold the link repeaters and the side port buffers.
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

# pins
set pin_pitch 0.128
set bus_pin_pitch 0.192
set pin_depth 0.4
set apb_groups {apb_ err_irq link_rst_n}
set link_margin 2.0
set link_track_step 3

# power grid
set rail_pitch 0.54
set top_m5_pitch 10.8
set mesh_width 1.0
set mesh_pitch 10.8

# static drop
# Partition powers are estimates until each partition has a workload run of its own, and the
# bumps are a 40 um array with the rails alternating.
set max_drop_percent 2.0
set partition_power_w {iocu_slice 0.040 iocu_order 0.030}
set bump_pitch 40
set bump_size 16

# placement
set place_density 0.35
set link_layer M6
set tap_distance 25
set signal_layers M2-M7

# route estimate
set layer_adjustment 0.25

# scan
# chains for each clock domain, numbered in this order from scan_in[0]
set scan_chains {clk 7 apb_pclk 1}
# longest minus shortest chain of one clock, in flops
set scan_length_spread 2
# The two-flop synchronizers stay plain flops outside the chains.
set scan_excluded {*_sync.stage*}
