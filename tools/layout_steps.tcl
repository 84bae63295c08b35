# Steps that only the layout tool has, called by the flow's scripts

# Wires may leave the tracks next to the memories' pins, whose supply bars
# stand one spacing away and left the router knots there otherwise.
proc route_detail {drc_report} {
  detailed_route -output_drc $drc_report -verbose 1 -spread_off_track
}

# Setup, hold and limits repaired on extracted wires, rerouted and extracted again.
proc repair_after_route {hold_margin rules} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
    -route_args {-spread_off_track}
}

# The ECO's repairs on the extracted routes: setup and hold with margins, and slew and
# capacitance within the limits in force, routed and extracted again round by round.
proc repair_eco {setup_margin hold_margin cap_margin rules} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -design_args [list -cap_margin $cap_margin] \
    -route_args {-spread_off_track}
}

# The router's checker alone, writing what is left to the report
proc check_route {drc_report} {
  detailed_route -check_only -output_drc $drc_report
}

# Nets kept to a range of layers by the router and the repairs
proc keep_nets_on_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Nets named in the router's report lose their wires and are routed again
# ahead of all others, so that they take the free ways into their pins.
proc reroute_first {nets drc_report} {
  set block [ord::get_db_block]
  foreach name $nets {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $drc_report -verbose 1 -spread_off_track -first_nets $nets
}
