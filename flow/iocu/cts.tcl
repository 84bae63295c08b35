# Top-level clock tree: scripted H-tree to the partitions, built tree for the top's own registers

source flow/iocu/settings.tcl
source tools/layout_hooks.tcl
set out_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $out_dir/place.odb
source flow/iocu/common.tcl
read_constraints
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $signal_layers
source flow/iocu/clock_checks.tcl
source $out_dir/floorplan.htree.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set vt [lindex $::env(VT_TAGS) 0]
set htree_master [$db findMaster ${htree_buffer}_ASAP7_75t_$vt]

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

# H-tree buffers
# Each buffer takes the middle of its site, on a row inside the die. The site's blockage goes
# first, since it is there only to keep placement out.
proc site_box {name} {
  global htree_site clock_site_size site_width row_height
  lassign $htree_site($name) x y
  lassign $clock_site_size w h
  set x1 [expr {floor(($x - $w / 2.0) / $site_width + 1e-6) * $site_width}]
  set y1 [expr {floor(($y - $h / 2.0) / $row_height + 1e-6) * $row_height}]
  return [list $x1 $y1 [expr {$x1 + $w}] [expr {$y1 + $h}]]
}

proc clear_site {name} {
  set block [ord::get_db_block]
  lassign [site_box $name] x1 y1 x2 y2
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] == [dbu $x1] && [$box yMin] == [dbu $y1] \
        && [$box xMax] == [dbu $x2] && [$box yMax] == [dbu $y2]} {
      odb::dbBlockage_destroy $blockage
      return
    }
  }
  error "no blockage holds the H-tree site $name"
}

proc place_in_site {inst name} {
  global site_width row_height
  set block [ord::get_db_block]
  lassign [site_box $name] x1 y1 x2 y2
  set die [$block getDieArea]
  set y1 [expr {max($y1, [um [$die yMin]])}]
  set y2 [expr {min($y2, [um [$die yMax]])}]
  set master [$inst getMaster]
  set x [expr {round(($x1 + $x2 - [um [$master getWidth]]) / 2.0 / $site_width) * $site_width}]
  set y [expr {round(($y1 + $y2 - $row_height) / 2.0 / $row_height) * $row_height}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == [dbu $y] && [$box xMin] <= [dbu $x] && [$box xMax] >= [dbu $x]} {
      $inst setOrient [$row getOrient]
    }
  }
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

set htree_names {root trunk split arm_west arm_east
  leaf_u_slice0 leaf_u_slice1 leaf_u_slice2 leaf_u_slice3 tap_u_order tap_top}
foreach name $htree_names {
  clear_site $name
  set inst [odb::dbInst_create $block $htree_master htree_$name]
  place_in_site $inst $name
}

# H-tree nets
# Each net takes its driver's name. The arm buffers drive the leaves of their half, the east
# arm also u_order's tap and the west arm the top's own tap, so that every tap sits behind the
# same five buffers.
# The scan lockup latches are kept from repair, but their clock pins move to the tree.
set lockups [get_cells -quiet scan_lockup_*]
unset_dont_touch $lockups
set clock_net [$block findNet clk]
set sinks {}
foreach term [$clock_net getITerms] {
  lappend sinks $term
}
foreach term $sinks {
  $term disconnect
}

proc connect {inst_name pin net} {
  set term [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
  $term connect $net
}

connect htree_root A $clock_net
set fanout {
  root {trunk}
  trunk {split}
  split {arm_west arm_east}
  arm_west {leaf_u_slice0 leaf_u_slice2 tap_top}
  arm_east {leaf_u_slice1 leaf_u_slice3 tap_u_order}
}
# A net takes its driver's name with a prefix, since a netlist reader refuses a
# wire and a cell of one name.
set htree_nets {}
dict for {driver loads} $fanout {
  set net [odb::dbNet_create $block clk_htree_$driver]
  $net setSigType CLOCK
  connect htree_$driver Y $net
  foreach load $loads {
    connect htree_$load A $net
  }
  lappend htree_nets clk_htree_$driver
}

# Partition clock pins hang on their taps, every other sink of clk on the top's own tap.
set tap_nets {}
dict for {name tap} $partition_taps {
  set net [odb::dbNet_create $block clk_$name]
  $net setSigType CLOCK
  connect htree_$tap Y $net
  lappend tap_nets clk_$name
}
set top_net [odb::dbNet_create $block clk_top]
$top_net setSigType CLOCK
connect htree_tap_top Y $top_net
foreach term $sinks {
  set inst [$term getInst]
  if {[[$inst getMaster] isBlock]} {
    $term connect [$block findNet clk_[$inst getName]]
  } else {
    $term connect $top_net
  }
}
puts "H-tree: [llength $htree_names] buffers, [expr {[llength $sinks] - 5}] sinks of the top's own tap"

# H-tree wires
create_ndr -name htree_double -width "$htree_layer_first:$htree_layer_last *2" \
  -spacing "$htree_layer_first:$htree_layer_last *2"
foreach net $htree_nets {
  assign_ndr -ndr htree_double -net $net
}
route_nets_on_layers [get_nets $htree_nets] $htree_layer_first-$htree_layer_last
set_dont_touch [get_nets [concat clk $htree_nets]]

# register trees
# The top's tree starts at its tap, and apb_pclk gets one from its port. A clock gate's output
# gets a tree only when it is named, so the gates' outputs are named with their roots.
proc gated_nets {net_name} {
  set nets {}
  foreach term [[[ord::get_db_block] findNet $net_name] getITerms] {
    set inst [$term getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$term getMTerm] getName] eq "CLK"} {
      set out [[$inst findITerm GCLK] getNet]
      lappend nets [$out getName] {*}[gated_nets [$out getName]]
    }
  }
  return $nets
}
# The gates' trees are built first, so that the trees above them count their delay and
# balance gated against free registers.
set gated [concat [gated_nets clk_top] [gated_nets apb_pclk]]
puts "register trees on [expr {[llength $gated] + 2}] nets"

# The tree's wires are estimated as M5, which is what most of them are routed on.
set_wire_rc -clock -layer M5
set tree_buffers [lmap cell $clock_tree_buffers {string cat $cell _ASAP7_75t_ $vt}]
build_register_trees $gated $clock_max_skew -buf_list $tree_buffers
build_register_trees {clk_top apb_pclk} $clock_max_skew -buf_list $tree_buffers
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# latency balance
# The top's registers should see the same insertion as the partitions' registers, each being the
# arrival at the partition pin plus its view's own tree. Whichever side is early gets a chain of
# H-tree buffers behind its tap, in the tap's site, so the taps themselves stay balanced.
set partitions [dict keys $partition_taps]
proc add_latency {net site wanted reference} {
  global htree_site htree_buffer latency_step
  set vt [lindex $::env(VT_TAGS) 0]
  set start [arrival $reference slow]
  set added 0.0
  set count 0
  while {$wanted - $added > $latency_step / 2.0} {
    insert_buffer -net $net -buffer_cell ${htree_buffer}_ASAP7_75t_$vt -location $htree_site($site) \
      -buffer_name latency_$site -net_name latency_$site
    estimate_parasitics -placement
    set added [expr {[arrival $reference slow] - $start}]
    incr count
    if {$count > 40} {
      error "latency of $net still $added short of $wanted"
    }
  }
  puts [format "latency behind %s: %d buffers, %.1f of %.1f ps" $site $count $added $wanted]
}

set balanced [partitions_with_trees $partitions]
lassign [top_insertion slow] top_mean
set target $top_mean
foreach name $balanced {
  set target [expr {max($target, [partition_insertion $name slow])}]
}
set reference [lindex [top_registers] 0]
add_latency clk_top tap_top [expr {$target - $top_mean}] $reference
foreach name $balanced {
  set wanted [expr {$target - [partition_insertion $name slow]}]
  add_latency clk_$name [dict get $partition_taps $name] $wanted [get_pins $name/clk]
}
set_dont_touch [get_cells [concat htree_* latency_*]]
set_dont_touch $lockups
set_dont_touch [get_nets [concat clk_top $tap_nets latency_*]]

# useful skew
# Port paths into the top's own registers count from the mean clock arrival, and some capture
# registers sit early in the top's tree. The stations' skid gates, whose enables decode link
# inputs, meet by about 25 ps without a later clock (runs/outlines_at_targets.rst). The stations'
# output gates keep their one buffer: their registers meet by 57 ps without it, but the gate's own
# enable check, which decodes link_e2w_in_valid, missed by 4.5 ps in sign-off when it went. Each
# leaf net gets buffers of about 25 ps each at the slow corner, and the registers behind them
# launch with 80 ps or more to spare. A mesh response ends at the response register in
# u_steer with no logic on the way, so no register behind it needs a later clock.
set skew_cell BUFx2_ASAP7_75t_[lindex $::env(VT_TAGS) 0]
set skew_groups {}
foreach gate [get_pins {u_station_*.u_skid_gate.u_icg/CLK}] {
  lappend skew_groups [list $gate 1]
}
foreach gate [get_pins {u_station_*.u_out_gate.u_icg/CLK}] {
  lappend skew_groups [list $gate 1]
}
# A group whose registers take port paths gets no buffer that would put its clock more than
# port_skew_limit after the port registers' mean arrival, since sign-off allows 58.8 ps. A
# buffer over the limit is taken out again.
proc port_register_mean {} {
  set registers {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  foreach cell [get_fanout -from $inputs -flat -endpoints_only -only_cells] {
    dict set registers [get_full_name $cell] 1
  }
  foreach cell [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells] {
    dict set registers [get_full_name $cell] 1
  }
  set arrivals {}
  foreach pin [top_registers] {
    if {[dict exists $registers [get_full_name [$pin instance]]]} {
      lappend arrivals [arrival $pin slow]
    }
  }
  puts [format "port registers: %d, mean arrival %.1f ps" [llength $arrivals] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# The buffer that drives a load pin's clock net is taken out and its loads go back to its input.
proc remove_skew_buffer {load} {
  set block [ord::get_db_block]
  set output [$block findNet [get_full_name [get_nets -of_objects $load]]]
  set inst {}
  foreach term [$output getITerms] {
    if {[$term isOutputSignal]} {
      set inst [$term getInst]
    }
  }
  if {$inst eq "" || ![string match skew_* [$inst getName]]} {
    error "no skew buffer drives [get_full_name $load]"
  }
  set input [[$inst findITerm A] getNet]
  foreach term [$output getITerms] {
    if {[$term getInst] ne $inst} {
      $term disconnect
      $term connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set port_mean [port_register_mean]
set skew_count 0
foreach group $skew_groups {
  lassign $group pins buffers
  set before [arrival [lindex $pins 0] slow]
  set added 0
  for {set k 0} {$k < $buffers} {incr k} {
    insert_buffer -load_pins $pins -buffer_cell $skew_cell -buffer_name skew_$skew_count \
      -net_name skew_$skew_count
    estimate_parasitics -placement
    set late [tcl::mathfunc::max {*}[lmap pin $pins {arrival $pin slow}]]
    if {$late - $port_mean > $port_skew_limit} {
      remove_skew_buffer [lindex $pins 0]
      estimate_parasitics -placement
      break
    }
    incr skew_count
    incr added
  }
  puts [format "useful skew on %s: %d pins, %d of %d buffers, %.1f ps later, %.1f ps after the port mean" \
    [get_full_name [lindex $pins 0]] [llength $pins] $added $buffers \
    [expr {[arrival [lindex $pins 0] slow] - $before}] [expr {[arrival [lindex $pins 0] slow] - $port_mean}]]
}
set_dont_touch [get_cells skew_*]

# tap report
stand_in_placed_views $partitions $balanced
check_clock_tree $partitions $balanced

# timing repair
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints $output_flow_margin
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Setup repair only sizes cells and changes their Vt, and no cell is placed again. In trials its
# buffering added some 20,000 cells, and placing again moved over 2,000 of them into the mouths
# of the centre channel, after which the global route overflowed by 20,603 tracks.
repair_setup_by_sizing
# Hold repair may use the kit's delay cells, which the flow's dont-use list keeps out with *xp*.
# With plain buffers alone it needed 8,080 cells for 3,073 ends, most of them scan inputs.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_hold_in_place $hold_margin
set_dont_use $::env(DONT_USE)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -scenes slow -format full_clock_expanded > $out_dir/cts.paths.rpt
report_checks -path_delay min -scenes fast -format full_clock_expanded >> $out_dir/cts.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/cts.drv.rpt

write_db $out_dir/cts.odb
write_def $out_dir/cts.def
