# Top-level pins, sourced by floorplan.tcl once the die exists

# North and south pins sit on M7 tracks, west and east pins on M6 tracks.
proc on_track {value side} {
  if {$side in {south north}} {
    lassign [track_grid M7 x] offset pitch
  } else {
    lassign [track_grid M6 y] offset pitch
  }
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

proc ports_named {prefixes} {
  set names {}
  foreach prefix $prefixes {
    foreach term [[ord::get_db_block] getBTerms] {
      if {[string match "${prefix}*" [$term getName]]} {
        lappend names [$term getName]
      }
    }
  }
  if {[llength $names] == 0} {
    error "no top port matches $prefixes"
  }
  return [lsort -dictionary -unique $names]
}

proc place_edge_pin {name side along} {
  global pin_depth die_w die_h
  switch $side {
    south {set location [list $along [expr {$pin_depth / 2.0}]]; set layer M7; set size [list 0.032 $pin_depth]}
    north {set location [list $along [expr {$die_h - $pin_depth / 2.0}]]; set layer M7; set size [list 0.032 $pin_depth]}
    west {set location [list [expr {$pin_depth / 2.0}] $along]; set layer M6; set size [list $pin_depth 0.032]}
    east {set location [list [expr {$die_w - $pin_depth / 2.0}] $along]; set layer M6; set size [list $pin_depth 0.032]}
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Places the ports in one row along an edge, from first (um along the edge) upwards.
proc edge_row {names side first {pitch ""}} {
  global pin_pitch
  if {$pitch eq ""} {
    set pitch $pin_pitch
  }
  set along [on_track $first $side]
  foreach name $names {
    place_edge_pin $name $side $along
    set along [expr {$along + $pitch}]
  }
  return $along
}

proc centred_row {names side centre} {
  global pin_pitch
  set first [expr {$centre - ([llength $names] - 1) * $pin_pitch / 2.0}]
  edge_row $names $side $first
}

# Ports in the order of the prefixes given, each prefix's ports sorted.
proc ports_in_order {prefixes} {
  set names {}
  foreach prefix $prefixes {
    set names [concat $names [ports_named $prefix]]
  }
  return $names
}

# south: clk and rst_n at the centre, requests west of them, completions east
# The wide buses take every third M7 track, so that their wires over the slices leave tracks
# free near the inner corners, where the spine's traffic climbs to M6 to cross the centre.
# Valid, ready and header pins sit next to the centre, where their control logic is, and the
# data fans out beyond them.
set centre_x [on_track [expr {$die_w / 2.0}] south]
edge_row {clk rst_n} south $centre_x
set requests [ports_in_order {rc_req_data rc_req_be rc_req_header rc_req_ready rc_req_valid}]
set completions [ports_in_order {rc_active rc_cpl_ready rc_cpl_valid rc_cpl_header rc_cpl_data}]
edge_row $requests south [expr {$centre_x - [llength $requests] * $bus_pin_pitch}] $bus_pin_pitch
edge_row $completions south [expr {$centre_x + 2 * $pin_pitch}] $bus_pin_pitch
set scan [ports_named scan_]
edge_row $scan south [expr {$centre_x - [llength $requests] * $bus_pin_pitch - ([llength $scan] + 16) * $pin_pitch}]

# north: the mesh stop, outbound requests and invalidates west of the centre, inbound
# responses, snoops and fills east of it
set outbound [ports_in_order {mesh_req_data mesh_req_be mesh_req_header mesh_req_valid mesh_req_credit
  mesh_inv_header mesh_inv_valid mesh_inv_credit}]
set inbound [ports_in_order {mesh_active mesh_rsp_valid mesh_rsp_credit mesh_rsp_header mesh_snp_ mesh_fill_
  mesh_rsp_data}]
edge_row $outbound north [expr {$centre_x - [llength $outbound] * $bus_pin_pitch}] $bus_pin_pitch
edge_row $inbound north $centre_x $bus_pin_pitch

# west: APB and interrupt at the middle of the spine, the links' ends along its north and south sides
centred_row [ports_named $apb_groups] west [expr {$die_h / 2.0}]
# Each link runs through the spine on M6, so that its repeaters can stand on top rows along it.
# The stacked vias from the mesh down to the partitions' M5 straps block the M6 tracks under
# every M8 strap, so the links keep to the tracks between straps, from the spine's edge inwards.
proc link_tracks {count from direction} {
  global mesh_pitch mesh_width link_track_step
  lassign [track_grid M6 y] offset pitch
  set keep_out [expr {$mesh_width / 2.0 + 0.1}]
  set half_pitch [expr {$mesh_pitch / 2.0}]
  set first_strap [expr {$mesh_pitch / 4.0}]
  set y [expr {$offset + round(($from - $offset) / $pitch) * $pitch}]
  set tracks {}
  set free 0
  while {[llength $tracks] < $count} {
    set strap [expr {$first_strap + round(($y - $first_strap) / $half_pitch) * $half_pitch}]
    if {abs($y - $strap) >= $keep_out} {
      if {$free % $link_track_step == 0} {
        lappend tracks $y
      }
      incr free
    }
    set y [expr {$y + $direction * $pitch}]
  }
  return $tracks
}

proc link_row {names side tracks} {
  foreach name $names y $tracks {
    place_edge_pin $name $side $y
  }
}

set north_tracks [link_tracks [llength [ports_named link_w2e_in_]] \
  [expr {[um [[box_of u_slice2] yMin]] - $link_margin}] -1]
set south_tracks [link_tracks [llength [ports_named link_e2w_out_]] \
  [expr {[um [[box_of u_slice0] yMax]] + $link_margin}] 1]
set apb_low [expr {$die_h / 2.0 - [llength [ports_named $apb_groups]] * $pin_pitch / 2.0}]
set apb_high [expr {$die_h / 2.0 + [llength [ports_named $apb_groups]] * $pin_pitch / 2.0}]
if {[lindex $north_tracks end] <= $apb_high || [lindex $south_tracks end] >= $apb_low} {
  error "the links' pins reach the APB pins in the middle of the west edge"
}
link_row [ports_named link_w2e_in_] west $north_tracks
link_row [ports_named link_e2w_out_] west $south_tracks

# east: the other ends of both links, level with the west ends
link_row [ports_named link_w2e_out_] east $north_tracks
link_row [ports_named link_e2w_in_] east $south_tracks

# every port placed
foreach term [$block getBTerms] {
  set placed 0
  foreach pin [$term getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    error "port [$term getName] has no place"
  }
}
