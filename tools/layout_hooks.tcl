# Layout tool commands that OpenROAD lacks, as small procs for the flow scripts

# layer range of single nets, kept by the routers and by repair
proc route_nets_on_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# Register trees below given nets, with clock_tree_synthesis options passed on. The tree
# builder spends skew on timing unless a limit bounds it, and the limit also keeps later
# repair from rebuilding the tree.
proc build_register_trees {nets max_skew args} {
  clock_tree_synthesis -clk_nets $nets -max_skew $max_skew {*}$args
}

# Setup repair that only sizes cells and changes their Vt. Repair would otherwise place the
# design again behind the clock tree, which moves cells into the channels.
proc repair_setup_by_sizing {} {
  repair_timing -setup -sequence size,vt_swap -skip_placing_again
}

proc repair_hold_in_place {margin} {
  repair_timing -hold -hold_margin $margin -skip_placing_again
}

# Timing repair on the extracted routes, which routes and extracts again round by round.
# Setup repair keeps to sizing here too.
proc repair_routed_design {hold_margin rules} {
  repair_routed_timing -hold_margin $hold_margin -extract_args [list -ext_model_file $rules] \
    -repair_args {-sequence size,vt_swap -skip_placing_again} -hold_args {-skip_placing_again}
}

# The ECO's repair on the extracted routes, with margins for setup and capacitance. Its setup
# repair may buffer as well as size, since only a few paths are left to it, and it places no
# cell again.
proc repair_routed_eco {hold_margin rules setup_margin cap_margin} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -design_args [list -cap_margin $cap_margin] \
    -repair_args {-skip_placing_again} -hold_args {-skip_placing_again}
}

# design rule check of the routed layout, with every violation in the report
proc check_routes {report} {
  detailed_route -check_only -output_drc $report
}
