# Floorplan targets that the placed levels are checked against (um, percent)

# Edges are named as the layout tool names them (left, right, top, bottom).
# A share runs along its edge from the die's south-west corner, west to east
# on top and bottom, south to north on left and right.

set floorplan_targets {
  iocu_slice {
    utilization 52.0
    utilization_tolerance 4.0
    top_layer M5
    layer_settings {signal_layers clock_layers}
    power_layers {}

    macro_outer_edge bottom
    macro_pins_facing channel
    macro_inner_side right
    macro_inner_masters {fakeram7_64x256}
    min_channel 5.0

    pin_groups {
      {top    0.45 0.55 {clk}}
      {top    0.10 1.00 {rst_n scan_* disp_* mreq_* wd_* inv_* snp_* fill_* rret_* done_* cfg_* evt_*}}
    }

    scan_ports {scan_en scan_mode scan_in* scan_out*}
  }

  iocu_order {
    utilization 55.0
    utilization_tolerance 4.0
    top_layer M5
    layer_settings {signal_layers clock_layers}
    power_layers {}

    macro_outer_edge {}
    macro_pins_facing left
    macro_inner_side right
    macro_inner_masters {fakeregfile_128x64}
    min_channel 5.0

    pin_groups {
      {left   0.00 1.00 {*}}
    }

    scan_ports {scan_en scan_mode scan_in* scan_out*}
  }

  iocu {
    top_layer M7
    layer_settings {signal_layers}
    power_layers {M8 M9}

    partitions {
      {u_slice0 R0   south west}
      {u_slice1 MY   south east}
      {u_slice2 MX   north west}
      {u_slice3 R180 north east}
      {u_order  R0   spine east}
    }
    partition_top_layer M5
    max_channel 12.0
    min_east_face 70.0

    pin_groups {
      {bottom 0.45 0.55 {clk rst_n}}
      {bottom 0.25 0.75 {rc_*}}
      {top    0.25 0.75 {mesh_*}}
      {bottom 0.00 1.00 {scan_*}}
      {left   0.00 1.00 {apb_* err_irq link_rst_n link_w2e_in_* link_e2w_out_*}}
      {right  0.00 1.00 {link_e2w_in_* link_w2e_out_*}}
    }

    scan_ports {scan_en scan_mode scan_in* scan_out*}
  }
}
