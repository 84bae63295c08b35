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

# Places the ports in one row along an edge, from first (um along the edge) upwards.
proc edge_row {names side first} {
  global pin_pitch pin_depth die_w die_h
  set along [on_track $first $side]
  foreach name $names {
    switch $side {
      south {set location [list $along [expr {$pin_depth / 2.0}]]; set layer M7; set size [list 0.032 $pin_depth]}
      north {set location [list $along [expr {$die_h - $pin_depth / 2.0}]]; set layer M7; set size [list 0.032 $pin_depth]}
      west {set location [list [expr {$pin_depth / 2.0}] $along]; set layer M6; set size [list $pin_depth 0.032]}
      east {set location [list [expr {$die_w - $pin_depth / 2.0}] $along]; set layer M6; set size [list $pin_depth 0.032]}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set along [expr {$along + $pin_pitch}]
  }
  return $along
}

proc centred_row {names side centre} {
  global pin_pitch
  set first [expr {$centre - ([llength $names] - 1) * $pin_pitch / 2.0}]
  edge_row $names $side $first
}

# south: clk and rst_n at the centre, requests west of them, completions east
set centre_x [on_track [expr {$die_w / 2.0}] south]
edge_row {clk rst_n} south $centre_x
set requests [ports_named rc_req_]
set completions [ports_named {rc_cpl_ rc_active}]
edge_row $requests south [expr {$centre_x - [llength $requests] * $pin_pitch}]
edge_row $completions south [expr {$centre_x + 2 * $pin_pitch}]
set scan [ports_named scan_]
edge_row $scan south [expr {$centre_x - ([llength $requests] + [llength $scan] + 16) * $pin_pitch}]

# north: the mesh stop
centred_row [ports_named $north_groups] north $centre_x

# west: APB and interrupt at the spine, links over the slices
centred_row [ports_named $apb_groups] west [expr {$die_h / 2.0}]
# Each link crosses its slice pair on M6 close to the spine, so its drop to the station is short.
set link_span [expr {[llength [ports_named link_w2e_in_]] * $pin_pitch / 2.0 + $link_margin}]
set north_link_y [expr {[um [[box_of u_slice2] yMin]] + $link_span}]
set south_link_y [expr {[um [[box_of u_slice0] yMax]] - $link_span}]
centred_row [ports_named link_w2e_in_] west $north_link_y
centred_row [ports_named link_e2w_out_] west $south_link_y

# east: the other ends of both links, level with the west ends
centred_row [ports_named link_w2e_out_] east $north_link_y
centred_row [ports_named link_e2w_in_] east $south_link_y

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
