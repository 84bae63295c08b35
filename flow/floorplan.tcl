# Floorplan: outline, memory row, rows and taps, ports

source flow/setup.tcl

read_layouts
read_libraries
read_verilog $build_dir/synth.v
link_design $level
read_constraints
check_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27

# outline
# Flops count at the size of their scan twins, since the scan stage swaps
# them after the core is sized and would otherwise push the utilization up
# by several points.
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQN(x\d+)(_ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set twin [[ord::get_db] findMaster SDFH$drive$suffix]
    if {$twin eq "NULL"} {
      fail "no scan twin for [$master getName]"
    }
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}
set used_area [expr {($cell_area + $scan_area) * (1.0 + $routed_growth) + $macro_area}]

# A zero width is derived from the netlist at the target utilization.
if {$core_width == 0} {
  set core_width [expr {$used_area / $utilization / $core_height}]
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set planned_utilization [expr {100.0 * $used_area / ($core_width * $core_height)}]
puts [format "outline: core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]
puts [format "netlist: cells %.1f um2, scan flops %.1f um2 more, macros %.1f um2" $cell_area $scan_area $macro_area]
puts [format "utilization expected after routing (cells %.0f%% more): %.1f%%" \
  [expr {100.0 * $routed_growth}] $planned_utilization]

# A fixed outline holds only while the netlist stays near the area that sized
# it. Beyond 4 points the placement check fails anyway, so stop here.
set utilization_margin 4.0
if {abs($planned_utilization - 100.0 * $utilization) > $utilization_margin} {
  fail [format "expected utilization is %.1f%%, target %.0f%%: resize the outline" \
    $planned_utilization [expr {100.0 * $utilization}]]
}

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_layout_rules

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]

# memory row
proc macro_size {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc macro_instance {master_name index} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  set names [lsort -dictionary $names]
  if {$index >= [llength $names]} {
    fail "the memory row needs instance $index of $master_name, and the netlist has [llength $names]"
  }
  return [lindex $names $index]
}

# Widths are rounded up to whole sites, so that every macro and channel
# edge lies on the site grid.
proc on_sites {width} {
  return [expr {ceil($width / $::site_width - 1e-6) * $::site_width}]
}

set row_width 0.0
set row_height_max 0.0
foreach item $macro_row {
  lassign $item kind index orient
  if {$kind eq "gap"} {
    set row_width [expr {$row_width + [on_sites $index]}]
  } else {
    lassign [macro_size $kind] width height
    set row_width [expr {$row_width + [on_sites $width]}]
    set row_height_max [expr {max($row_height_max, $height)}]
  }
}

if {$macro_row_anchor eq "east"} {
  set x [expr {$core_urx - $row_width}]
} else {
  set x $core_llx
}
set x [expr {$core_llx + floor(($x - $core_llx) / $site_width + 1e-6) * $site_width}]
if {$macro_row_edge eq "bottom"} {
  set y $core_lly
} else {
  set y [expr {$core_lly + round(($core_ury - $core_lly - $row_height_max) / 2 / $row_height) * $row_height}]
}

set planned_macros {}
foreach item $macro_row {
  lassign $item kind index orient
  if {$kind eq "gap"} {
    set x [expr {$x + [on_sites $index]}]
    continue
  }
  set name [macro_instance $kind $index]
  lassign [macro_size $kind] width height
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  lappend planned_macros [list $name $orient]
  set x [expr {$x + [on_sites $width]}]
}
puts [format "memory row: %.2f x %.2f um, %d macros" $row_width $row_height_max [llength $planned_macros]]

# Every macro must be placed by the row above, inside the core, on the
# manufacturing grid, clear of the others and in its planned orientation.
proc check_macros {planned} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set plan [lsearch -exact -inline -index 0 $planned $name]
    if {$plan eq ""} {
      fail "macro $name is not in the memory row"
    }
    if {[$inst getOrient] ne [lindex $plan 1]} {
      fail "macro $name stands in [$inst getOrient], planned [lindex $plan 1]"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name x1 y1 x2 y2
      if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
        fail "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength $boxes] != [llength $planned]} {
    fail "[llength $planned] macros planned, [llength $boxes] found"
  }
}
check_macros $planned_macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}

# Pin channels get soft blockages, so that only buffers and resized cells
# land there and the memories' wires keep their way out. place_macro moves
# each memory onto the tracks, so the blockages follow where they stand.
set placed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend placed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set placed [lsort -integer -index 0 $placed]
for {set i 1} {$i < [llength $placed]} {incr i} {
  lassign [lindex $placed [expr {$i - 1}]] west_x1 west_y1 west_x2 west_y2
  lassign [lindex $placed $i] east_x1 east_y1 east_x2 east_y2
  set blockage [odb::dbBlockage_create $block $west_x2 [expr {min($west_y1, $east_y1)}] \
    $east_x1 [expr {max($west_y2, $east_y2)}]]
  $blockage setSoft
}

# pin-edge blockages
# Some memories' pins stand 24 nm from the ends of their supply bars, and a via
# dropped onto such a pin from above needs a metal patch that reaches the bar.
# Blocking the vertical layers along the pin edge makes the router enter these
# pins sideways on M4, with wires long enough to need no patch.
if {[info exists pin_edge_blockage]} {
  lassign $pin_edge_blockage layers width
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
      set x1 [expr {[$box xMin] - round($width * $dbu)}]
      set x2 [$box xMin]
    } else {
      set x1 [$box xMax]
      set x2 [expr {[$box xMax] + round($width * $dbu)}]
    }
    foreach layer $layers {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 [$box yMin] $x2 [$box yMax]
    }
  }
}

# rows and taps
set tap_cell TAPCELL_ASAP7_75t_[lindex $::env(VT_TAGS) 0]
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

foreach row [$block getRows] {
  set box [$row getBBox]
  set width [expr {([$box xMax] - [$box xMin]) / double($dbu)}]
  if {$width < $min_row_width} {
    fail "row [$row getName] is [format %.2f $width] um wide, under $min_row_width um"
  }
}

# ports
set clock_name [lindex $clock_port 0]
set grouped [list $clock_name]
foreach group $port_groups {
  lassign $group edge from to patterns
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {[llength $ports] == 0} {
      fail "port pattern $pattern matches nothing"
    }
    foreach port $ports {
      lappend names [get_full_name $port]
    }
  }
  set names [lsort -unique $names]
  lassign $port_origin origin_x origin_y
  if {$edge eq "top" || $edge eq "bottom"} {
    set far [expr {$origin_x eq "east" ? $die_width : 0}]
  } else {
    set far [expr {$origin_y eq "north" ? $die_height : 0}]
  }
  set begin [expr {abs($far - $from)}]
  set end [expr {abs($far - $to)}]
  set_io_pin_constraint -pin_names $names -region [format "%s:%.3f-%.3f" $edge [expr {min($begin, $end)}] [expr {max($begin, $end)}]]
  set grouped [concat $grouped $names]
}
set ungrouped {}
foreach port [get_ports *] {
  if {[lsearch -exact $grouped [get_full_name $port]] < 0} {
    lappend ungrouped [get_full_name $port]
  }
}
if {[llength $ungrouped] > 0} {
  fail "ports outside every group: [lrange $ungrouped 0 9]"
}

lassign $clock_port clock_name clock_edge clock_share
switch $clock_edge {
  top    { set location [list [expr {$clock_share * $die_width}] $die_height]; set layer [lindex $port_layers_vertical end] }
  bottom { set location [list [expr {$clock_share * $die_width}] 0]; set layer [lindex $port_layers_vertical end] }
  left   { set location [list 0 [expr {$clock_share * $die_height}]]; set layer $port_layers_horizontal }
  right  { set location [list $die_width [expr {$clock_share * $die_height}]]; set layer $port_layers_horizontal }
}
place_pin -pin_name $clock_name -layer $layer -location $location -force_to_die_boundary
place_pins -hor_layers $port_layers_horizontal -ver_layers $port_layers_vertical -corner_avoidance 2.0

save_stage floorplan
