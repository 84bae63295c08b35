# Placed layout and flow settings against the floorplan targets of one level

set check_failures 0
set check_items 0

proc report {passed item figure target} {
  incr ::check_items
  if {!$passed} {
    incr ::check_failures
  }
  puts [format "%s %s: %s (target %s)" [expr {$passed ? "PASS" : "FAIL"}] $item $figure $target]
}

proc skip {item reason} {
  puts "SKIP $item: $reason"
}

proc target {name} {
  if {![dict exists $::level_targets $name]} {
    error "flow/floorplan_targets.tcl gives $::check_level no $name"
  }
  return [dict get $::level_targets $name]
}

proc setting {name} {
  if {![info exists ::settings::$name]} {
    error "the flow settings of $::check_level have no $name"
  }
  return [set ::settings::$name]
}

proc number {value what} {
  if {![string is double -strict $value]} {
    error "$what is not a number: '$value'"
  }
  return $value
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_text {box} {
  return [format "(%.3f %.3f) (%.3f %.3f)" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b {margin 0}} {
  return [expr {[$a xMin] - $margin < [$b xMax] && [$b xMin] < [$a xMax] + $margin \
    && [$a yMin] - $margin < [$b yMax] && [$b yMin] < [$a yMax] + $margin}]
}

proc layer_level {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    error "$name is not a routing layer of the technology"
  }
  return [$layer getRoutingLevel]
}

# Accepts M5 or M2-M5.
proc layer_span {text} {
  if {![regexp {^(M[0-9]+)(?:-(M[0-9]+))?$} $text -> low high]} {
    error "cannot read the layer range '$text'"
  }
  if {$high eq ""} {
    set high $low
  }
  return [list [layer_level $low] [layer_level $high]]
}

proc macros_by_x {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros [list [[$inst getBBox] xMin] $inst]
    }
  }
  set sorted {}
  foreach item [lsort -integer -index 0 $macros] {
    lappend sorted [lindex $item 1]
  }
  return $sorted
}

# Side of the macro that holds the centre of its signal pins.
proc pin_side {inst} {
  set x 0.0
  set y 0.0
  set count 0
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$term getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "macro [$inst getName] has no signal pins"
  }
  set x [expr {$x / $count}]
  set y [expr {$y / $count}]
  set box [$inst getBBox]
  set distances [list left [expr {$x - [$box xMin]}] right [expr {[$box xMax] - $x}] \
    bottom [expr {$y - [$box yMin]}] top [expr {[$box yMax] - $y}]]
  set side left
  foreach {name distance} $distances {
    if {$distance < [dict get $distances $side]} {
      set side $name
    }
  }
  return $side
}

# Track pitch of the layer that a macro's first signal pin is drawn on (um)
proc pin_layer_pitch {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          return [um [$layer getPitch]]
        }
      }
    }
  }
  error "macro [$inst getName] has no signal pin on a routing layer"
}

# Edge of the die that a port's pin touches, and its share along that edge.
proc port_place {term} {
  set die [[ord::get_db_block] getDieArea]
  set pins [$term getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    return {unplaced 0}
  }
  set box [[lindex $pins 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set width [expr {double([$die dx])}]
  set height [expr {double([$die dy])}]
  if {[$box yMin] <= [$die yMin]} {
    return [list bottom [expr {($x - [$die xMin]) / $width}]]
  } elseif {[$box yMax] >= [$die yMax]} {
    return [list top [expr {($x - [$die xMin]) / $width}]]
  } elseif {[$box xMin] <= [$die xMin]} {
    return [list left [expr {($y - [$die yMin]) / $height}]]
  } elseif {[$box xMax] >= [$die xMax]} {
    return [list right [expr {($y - [$die yMin]) / $height}]]
  }
  return {inside 0}
}

proc pin_group_of {name} {
  set index 0
  foreach group [target pin_groups] {
    foreach pattern [lindex $group 3] {
      if {[string match $pattern $name]} {
        return $index
      }
    }
    incr index
  }
  return -1
}

# utilization
proc check_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set percent [expr {100.0 * $used / $core_area}]
  set goal [number [target utilization] utilization]
  set tolerance [number [target utilization_tolerance] utilization_tolerance]
  report [expr {abs($percent - $goal) <= $tolerance}] "utilization" \
    [format "%.1f%% (%.0f of %.0f um2 core)" $percent $used $core_area] \
    [format "%.1f +/- %.1f%%" $goal $tolerance]
  set planned [expr {100.0 * [number [setting utilization] "setting utilization"]}]
  report [expr {abs($planned - $goal) < 0.05}] "utilization setting" [format "%.1f%%" $planned] [format "%.1f%%" $goal]
}

# routing and power layers
proc check_layers {} {
  set block [ord::get_db_block]
  set top_name [target top_layer]
  set top [layer_level $top_name]

  foreach name [target layer_settings] {
    lassign [layer_span [setting $name]] low high
    report [expr {$low >= 1 && $high <= $top}] "setting $name" [setting $name] "M1-$top_name"
  }
  set highest [$block getMaxRoutingLayer]
  report [expr {$highest > 0 && $highest <= $top}] "routing layers of the database" \
    "M[$block getMinRoutingLayer]-M$highest" "at most $top_name"

  set port_top 0
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set port_top [expr {max($port_top, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  report [expr {$port_top <= $top}] "highest signal port layer" "M$port_top" "at most $top_name"

  # supply shapes by layer
  set power_levels {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia]} {
          continue
        }
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] > 0} {
          dict set power_levels [$net getName] [$layer getRoutingLevel] 1
        }
      }
    }
  }
  if {[dict size $power_levels] == 0} {
    error "the database holds no supply shapes"
  }
  set power_layers [target power_layers]
  set allowed [expr {[llength $power_layers] > 0 ? [layer_level [lindex $power_layers end]] : $top}]
  dict for {net levels} $power_levels {
    set used [lsort -integer [dict keys $levels]]
    set missing {}
    foreach name $power_layers {
      if {![dict exists $levels [layer_level $name]]} {
        lappend missing $name
      }
    }
    set text "M[join $used {, M}]"
    if {[llength $power_layers] > 0} {
      report [expr {[llength $missing] == 0 && [lindex $used end] <= $allowed}] "supply $net layers" \
        $text "[join $power_layers {, }] present, nothing above [lindex $power_layers end]"
    } else {
      report [expr {[lindex $used end] <= $top}] "supply $net layers" $text "at most $top_name"
    }
  }
}

# memories of a partition
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [macros_by_x]

  set planned {}
  set gaps {}
  foreach item [setting macro_row] {
    lassign $item kind index orient
    if {$kind eq "gap"} {
      lappend gaps $index
    } else {
      lappend planned $item
    }
  }
  report [expr {[llength $macros] == [llength $planned]}] "macro count" [llength $macros] "[llength $planned] in the memory row setting"

  # planned orientation
  foreach item $planned {
    lassign $item kind index orient
    set names {}
    foreach inst $macros {
      if {[[$inst getMaster] getName] eq $kind} {
        lappend names [$inst getName]
      }
    }
    set name [lindex [lsort -dictionary $names] $index]
    if {$name eq ""} {
      report 0 "macro $kind $index" "missing" $orient
      continue
    }
    set inst [$block findInst $name]
    report [expr {[$inst getOrient] eq $orient}] "macro $name orientation" [$inst getOrient] $orient
  }

  # inside the core, on the grid, clear of each other
  set previous {}
  foreach inst $macros {
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] \
      && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
    set clear 1
    foreach other $macros {
      if {$other ne $inst && [overlaps $box [$other getBBox]]} {
        set clear 0
      }
    }
    report [expr {$inside && $on_grid && $clear}] "macro [$inst getName] place" \
      "[box_text $box], [expr {$inside ? "inside" : "outside"}] the core, [expr {$on_grid ? "on" : "off"}] the grid, [expr {$clear ? "no" : "an"}] overlap" \
      "inside the core, on the [um $grid] um grid, no overlap"
  }

  # pin faces
  set facing [target macro_pins_facing]
  set min_channel [number [target min_channel] min_channel]
  set count [llength $macros]
  for {set i 0} {$i < $count} {incr i} {
    set inst [lindex $macros $i]
    set side [pin_side $inst]
    if {$facing eq "channel"} {
      set room -1
      if {$side eq "left" && $i > 0} {
        set room [um [expr {[[$inst getBBox] xMin] - [[[lindex $macros [expr {$i - 1}]] getBBox] xMax]}]]
      } elseif {$side eq "right" && $i < $count - 1} {
        set room [um [expr {[[[lindex $macros [expr {$i + 1}]] getBBox] xMin] - [[$inst getBBox] xMax]}]]
      }
      report [expr {$room >= $min_channel}] "macro [$inst getName] pins" \
        [expr {$room < 0 ? "face $side, no channel there" : [format "face $side into a %.2f um channel" $room]}] \
        "facing a pin channel of at least $min_channel um"
    } else {
      report [expr {$side eq $facing}] "macro [$inst getName] pins" "face $side" "face $facing"
    }
  }

  # one row at the outer edge
  set bottoms {}
  foreach inst $macros {
    lappend bottoms [um [[$inst getBBox] yMin]]
  }
  set bottoms [lsort -real -unique $bottoms]
  report [expr {[llength $bottoms] == 1}] "memory row" "bottom edges at [join $bottoms {, }] um" "one row"
  set outer [target macro_outer_edge]
  if {$outer ne ""} {
    if {$outer ne "bottom"} {
      error "macro_outer_edge $outer is not handled, only bottom"
    }
    # The memories stand on their pin layer's tracks, so the row may sit up
    # to one track above the core edge, where no cell row fits.
    set pitch [pin_layer_pitch [lindex $macros 0]]
    set offset [expr {[lindex $bottoms 0] - [um [$core yMin]]}]
    report [expr {$offset >= 0 && $offset < $pitch}] "memory row edge" \
      [format "row at %.3f um, core edge at %.3f um" [lindex $bottoms 0] [um [$core yMin]]] \
      "on the $outer core edge, less than the $pitch um track pitch above it"
  }

  # inner end of the row
  set inner [target macro_inner_side]
  if {$inner ne "right"} {
    error "macro_inner_side $inner is not handled, only right"
  }
  set masters [target macro_inner_masters]
  set wanted 0
  foreach inst $macros {
    if {[[$inst getMaster] getName] in $masters} {
      incr wanted
    }
  }
  set end {}
  foreach inst [lrange $macros end-[expr {$wanted - 1}] end] {
    lappend end [[$inst getMaster] getName]
  }
  set ok [expr {$wanted > 0}]
  foreach master $end {
    if {$master ni $masters} {
      set ok 0
    }
  }
  report $ok "memories at the $inner end" [join $end {, }] "$wanted of [join $masters {, }]"
  set margin [um [expr {[$core xMax] - [[[lindex $macros end] getBBox] xMax]}]]
  set min_row [number [setting min_row_width] "setting min_row_width"]
  report [expr {$margin >= 0 && $margin < $min_row}] "memory row to the $inner core edge" \
    [format "%.3f um" $margin] "under $min_row um, no row beyond it"
}

# keep-outs of a partition
proc check_keepouts {} {
  set block [ord::get_db_block]
  set macros [macros_by_x]
  set halo [number [setting macro_halo] "setting macro_halo"]
  set margin [expr {round($halo * $::dbu)}]

  set rows 0
  foreach row [$block getRows] {
    foreach inst $macros {
      if {[overlaps [$row getBBox] [$inst getBBox] $margin]} {
        incr rows
      }
    }
  }
  report [expr {$rows == 0}] "rows inside macro halos" $rows "0 within $halo um of a macro"

  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    foreach macro $macros {
      if {[overlaps [$inst getBBox] [$macro getBBox] $margin]} {
        lappend cells [$inst getName]
      }
    }
  }
  report [expr {[llength $cells] == 0}] "standard cells inside macro halos" \
    "[llength $cells][expr {[llength $cells] ? ", first [lindex $cells 0]" : ""}]" "0 within $halo um of a macro"

  # pin channels
  # Gaps under the minimum channel width part memories that stand back to back.
  set min_channel [expr {round([number [target min_channel] min_channel] * $::dbu)}]
  set planned 0
  foreach item [setting macro_row] {
    if {[lindex $item 0] eq "gap" && round([lindex $item 1] * $::dbu) >= $min_channel} {
      incr planned
    }
  }
  set channels 0
  for {set i 1} {$i < [llength $macros]} {incr i} {
    set west [[lindex $macros [expr {$i - 1}]] getBBox]
    set east [[lindex $macros $i] getBBox]
    if {[$east xMin] - [$west xMax] < $min_channel} {
      continue
    }
    incr channels
    set low [expr {max([$west yMin], [$east yMin])}]
    set high [expr {min([$west yMax], [$east yMax])}]
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] && [$box xMin] <= [$west xMax] + $margin && [$box xMax] >= [$east xMin] - $margin \
          && [$box yMin] <= $low && [$box yMax] >= $high} {
        set covered 1
      }
    }
    report $covered "pin channel [format "%.3f-%.3f um" [um [$west xMax]] [um [$east xMin]]]" \
      [expr {$covered ? "soft blockage" : "no soft blockage"}] "soft blockage over the channel"
  }
  report [expr {$channels == $planned}] "pin channels" $channels "$planned in the memory row setting"
}

# port edges
proc check_pins {} {
  set block [ord::get_db_block]
  set groups [target pin_groups]
  set members [lrepeat [llength $groups] {}]
  set strays {}
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} {
      continue
    }
    set index [pin_group_of $name]
    if {$index < 0} {
      lappend strays $name
      continue
    }
    lset members $index [concat [lindex $members $index] [list $term]]
  }
  report [expr {[llength $strays] == 0}] "ports in a pin group" \
    "[llength $strays] outside[expr {[llength $strays] ? ", first [lindex $strays 0]" : ""}]" "every port"

  set index 0
  foreach group $groups {
    lassign $group edge from to patterns
    set wrong {}
    set low 1.0
    set high 0.0
    foreach term [lindex $members $index] {
      lassign [port_place $term] side share
      if {$side ne $edge || $share < $from || $share > $to} {
        lappend wrong "[$term getName] ($side [format %.3f $share])"
      }
      if {$side eq $edge} {
        set low [expr {min($low, $share)}]
        set high [expr {max($high, $share)}]
      }
    }
    set count [llength [lindex $members $index]]
    if {$count == 0} {
      report 0 "pins [join $patterns { }]" "no such ports" "$edge $from-$to"
    } else {
      report [expr {[llength $wrong] == 0}] "pins [join $patterns { }]" \
        [format "%d ports, %d off, %s %.3f-%.3f%s" $count [llength $wrong] $edge $low $high \
          [expr {[llength $wrong] ? ", first [lindex $wrong 0]" : ""}]] "$edge $from-$to"
    }
    incr index
  }
}

# partition settings against the pin targets
proc check_pin_settings {} {
  set block [ord::get_db_block]
  set groups [target pin_groups]
  set die [$block getDieArea]
  lassign [setting clock_port] clock_name clock_edge clock_share
  number $clock_share "clock port share"
  set entries [list [list $clock_edge $clock_share $clock_share [list $clock_name]]]

  # Port groups are set in um from the corner that port_origin names.
  lassign [setting port_origin] origin_x origin_y
  foreach group [setting port_groups] {
    lassign $group edge begin end patterns
    number $begin "port group start $begin"
    number $end "port group end $end"
    if {$edge in {top bottom}} {
      set length [um [$die dx]]
      set far [expr {$origin_x eq "east" ? $length : 0.0}]
    } else {
      set length [um [$die dy]]
      set far [expr {$origin_y eq "north" ? $length : 0.0}]
    }
    set from [expr {min(abs($far - $begin), abs($far - $end)) / $length}]
    set to [expr {max(abs($far - $begin), abs($far - $end)) / $length}]
    lappend entries [list $edge $from $to $patterns]
  }

  foreach entry $entries {
    lassign $entry edge from to patterns
    set conflicts {}
    foreach term [$block getBTerms] {
      set name [$term getName]
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {!$matched} {
        continue
      }
      set index [pin_group_of $name]
      if {$index < 0} {
        lappend conflicts "$name in no group"
        continue
      }
      lassign [lindex $groups $index] goal_edge goal_from goal_to
      if {$goal_edge ne $edge || $from < $goal_from || $to > $goal_to} {
        lappend conflicts "$name wants $goal_edge $goal_from-$goal_to"
      }
    }
    report [expr {[llength $conflicts] == 0}] "setting port group [join $patterns { }]" \
      [format "%s %.3f-%.3f%s" $edge $from $to [expr {[llength $conflicts] ? ", [lindex $conflicts 0]" : ""}]] \
      "the pin groups' edge and span"
  }
}

proc edge_of {boxes name side} {
  return [[dict get $boxes $name] $side]
}

# partitions at the top
proc check_partitions {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set plan [target partitions]

  set boxes {}
  foreach item $plan {
    lassign $item name orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "partition $name is not in the database"
    }
    dict set boxes $name [$inst getBBox]
  }
  set spine_low [expr {max([edge_of $boxes u_slice0 yMax], [edge_of $boxes u_slice1 yMax])}]
  set spine_high [expr {min([edge_of $boxes u_slice2 yMin], [edge_of $boxes u_slice3 yMin])}]

  foreach item $plan {
    lassign $item name orient band half
    set inst [$block findInst $name]
    report [expr {[$inst getOrient] eq $orient}] "partition $name orientation" [$inst getOrient] $orient
    set box [dict get $boxes $name]
    switch $band {
      south { set in_band [expr {[$box yMax] <= $centre_y}] }
      north { set in_band [expr {[$box yMin] >= $centre_y}] }
      spine { set in_band [expr {[$box yMin] >= $spine_low && [$box yMax] <= $spine_high}] }
      default { error "partition band $band is not handled" }
    }
    switch $half {
      west { set in_half [expr {[$box xMax] <= $centre_x}] }
      east { set in_half [expr {[$box xMin] >= $centre_x}] }
      default { error "partition half $half is not handled" }
    }
    report [expr {$in_band && $in_half}] "partition $name place" [box_text $box] "$band $half of the die"
  }

  # settings against the plan
  foreach {name orient} [setting slice_instances] {
    set goal [lsearch -inline -index 0 $plan $name]
    report [expr {$goal ne "" && [lindex $goal 1] eq $orient}] "setting slice_instances $name" $orient \
      [expr {$goal eq "" ? "not a planned partition" : [lindex $goal 1]}]
  }
  set max_channel [number [target max_channel] max_channel]
  set planned_channel [number [setting max_channel] "setting max_channel"]
  report [expr {$planned_channel <= $max_channel}] "setting max_channel" "$planned_channel um" "at most $max_channel um"

  # channels
  set channels [list \
    "centre channel south" [expr {[edge_of $boxes u_slice1 xMin] - [edge_of $boxes u_slice0 xMax]}] \
    "centre channel north" [expr {[edge_of $boxes u_slice3 xMin] - [edge_of $boxes u_slice2 xMax]}] \
    "u_order to the south slices" [expr {[edge_of $boxes u_order yMin] - $spine_low}] \
    "u_order to the north slices" [expr {$spine_high - [edge_of $boxes u_order yMax]}]]
  foreach {name width} $channels {
    report [expr {$width > 0 && [um $width] <= $max_channel}] $name [format "%.3f um" [um $width]] "0-$max_channel um"
  }

  set face [um [expr {[edge_of $boxes u_order xMin] - [edge_of $boxes u_slice1 xMin]}]]
  set min_face [number [target min_east_face] min_east_face]
  report [expr {$face >= $min_face}] "top area facing the east slices' inner corners" \
    [format "%.3f um" $face] "at least $min_face um"

  # keep-outs
  set halo [number [setting macro_row_halo] "setting macro_row_halo"]
  set margin [expr {round($halo * $::dbu)}]
  dict for {name box} $boxes {
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {![$blockage isSoft] && [$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] \
          && [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax]} {
        set covered 1
      }
    }
    report $covered "placement blockage over $name" [expr {$covered ? "hard" : "none"}] "hard, over the whole partition"
  }
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE"} {
      continue
    }
    dict for {name box} $boxes {
      if {[overlaps [$inst getBBox] $box $margin]} {
        lappend cells "[$inst getName] at $name"
      }
    }
  }
  report [expr {[llength $cells] == 0}] "top cells inside partition halos" \
    "[llength $cells][expr {[llength $cells] ? ", first [lindex $cells 0]" : ""}]" "0 within $halo um of a partition"

  # partition layers
  set limit_name [target partition_top_layer]
  set limit [layer_level $limit_name]
  dict for {name box} $boxes {
    set master [[$block findInst $name] getMaster]
    set highest 0
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set highest [expr {max($highest, [[$shape getTechLayer] getRoutingLevel])}]
        }
      }
    }
    foreach shape [$master getObstructions] {
      set highest [expr {max($highest, [[$shape getTechLayer] getRoutingLevel])}]
    }
    report [expr {$highest > 0 && $highest <= $limit}] "partition $name highest layer" "M$highest" "at most $limit_name"
  }
}

# scan
# Walks each chain from its scan_in port through buffers, inverters, the
# scan_mode gate at its end and the scan inputs (SI) of flops to a scan_out
# port.
# The next element of a chain lies behind a flop's output through the chain's
# own cells and the buffers and inverter pairs that repair put on the net, so
# each step searches through single-input cells for a scan input (SI), a
# partition pin or a scan_out port. Only the scan path reaches an SI.
proc next_on_chain {net} {
  set frontier [list $net]
  set seen {}
  for {set depth 0} {$depth < 32 && [llength $frontier] > 0} {incr depth} {
    set following {}
    foreach here $frontier {
      if {[dict exists $seen [$here getName]]} {
        continue
      }
      dict set seen [$here getName] 1
      foreach port [$here getBTerms] {
        if {[string match scan_out* [$port getName]]} {
          return [list port [$port getName]]
        }
      }
      foreach load [$here getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          if {[string match scan_in* [[$load getMTerm] getName]]} {
            return [list block [$inst getName]]
          }
          continue
        }
        if {[$master isSequential]} {
          if {[[$load getMTerm] getName] eq "SI"} {
            return [list flop $inst]
          }
          continue
        }
        set inputs 0
        set output "NULL"
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
            incr inputs
          }
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            set output [$other getNet]
          }
        }
        if {$output ne "NULL" && ($inputs == 1 || [string match scan_* [$inst getName]])} {
          lappend following $output
        }
      }
    }
    set frontier $following
  }
  return {}
}

proc trace_chains {} {
  set block [ord::get_db_block]
  set chains {}
  foreach term [$block getBTerms] {
    if {![string match scan_in* [$term getName]]} {
      continue
    }
    set net [$term getNet]
    set flops {}
    set end ""
    for {set step 0} {$net ne "NULL" && $step < 100000} {incr step} {
      lassign [next_on_chain $net] kind what
      if {$kind eq "port"} {
        set end $what
        break
      }
      if {$kind eq "block"} {
        set end "enters $what"
        break
      }
      if {$kind ne "flop"} {
        break
      }
      lappend flops $what
      set net "NULL"
      foreach other [$what getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set net [$other getNet]
        }
      }
    }
    if {[llength $flops] > 0} {
      lappend chains [list [$term getName] $end $flops]
    }
  }
  return $chains
}

# Follows a flop's clock back through buffers and clock gates (their CLK
# input) to a port, or to the last cell that has neither.
proc clock_root {flop} {
  set net "NULL"
  foreach term [$flop getITerms] {
    if {[$term isClocked]} {
      set net [$term getNet]
    }
  }
  for {set step 0} {$net ne "NULL" && $step < 64} {incr step} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver "NULL"
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set next "NULL"
    set inputs {}
    foreach term [$driver getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        lappend inputs $term
        if {[[$term getMTerm] getName] eq "CLK"} {
          set next [$term getNet]
        }
      }
    }
    if {$next eq "NULL" && [llength $inputs] == 1} {
      set next [[lindex $inputs 0] getNet]
    }
    if {$next eq "NULL"} {
      return [$driver getName]
    }
    set net $next
  }
  return "unknown"
}

proc check_chains {chains} {
  set lengths {}
  foreach chain $chains {
    lassign $chain start end flops
    set roots {}
    foreach flop $flops {
      dict set roots [clock_root $flop] 1
    }
    set ends_well [expr {[string match scan_out* $end] || [string match "enters *" $end]}]
    report [expr {$ends_well && [dict size $roots] == 1}] "scan chain $start" \
      "[llength $flops] flops, ends at [expr {$end eq "" ? "nothing" : $end}], clocks [join [dict keys $roots] {, }]" \
      "one clock, one level, ends at a scan_out port or a partition's scan input"
    dict lappend lengths [lindex [dict keys $roots] 0] [llength $flops]
  }

  # Balance is judged among the chains of one clock.
  set spread [number [setting scan_length_spread] "setting scan_length_spread"]
  dict for {root counts} $lengths {
    set longest [tcl::mathfunc::max {*}$counts]
    set shortest [tcl::mathfunc::min {*}$counts]
    report [expr {$longest - $shortest <= $spread}] "scan chain balance ($root)" "$shortest-$longest flops" "spread at most $spread"
  }
}

proc check_scan {} {
  set block [ord::get_db_block]
  set missing {}
  set found {}
  foreach pattern [target scan_ports] {
    set count 0
    foreach term [$block getBTerms] {
      if {[string match $pattern [$term getName]]} {
        incr count
      }
    }
    if {$count == 0} {
      lappend missing $pattern
    }
    lappend found "$pattern $count"
  }
  report [expr {[llength $missing] == 0}] "scan ports" [join $found {, }] "each of [join [target scan_ports] {, }]"

  if {![info exists ::settings::scan_chains]} {
    skip "scan chains" "the flow settings ask for none (no scan_chains)"
    return
  }
  set wanted 0
  foreach {domain count} [setting scan_chains] {
    incr wanted [number $count "setting scan_chains of $domain"]
  }
  set chains [trace_chains]
  if {[llength $chains] == 0} {
    report 0 "scan chains" "not stitched yet" "$wanted chains"
    return
  }
  report [expr {[llength $chains] == $wanted}] "scan chain count" [llength $chains] $wanted
  check_chains $chains
}

# main
set status [catch {
  foreach name {LEVEL FLOORPLAN_DB} {
    if {![info exists ::env($name)]} {
      error "the environment gives no $name"
    }
  }
  set check_level $::env(LEVEL)
  set database $::env(FLOORPLAN_DB)

  source flow/floorplan_targets.tcl
  if {![dict exists $floorplan_targets $check_level]} {
    error "flow/floorplan_targets.tcl has no level $check_level"
  }
  set level_targets [dict get $floorplan_targets $check_level]
  set settings_file [expr {$check_level eq "iocu" ? "flow/iocu/settings.tcl" : "flow/$check_level.tcl"}]
  namespace eval ::settings [list source $settings_file]

  if {![file readable $database]} {
    error "cannot read $database"
  }
  read_db $database
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts "floorplan check of $check_level: $database, settings $settings_file"

  if {$check_level eq "iocu"} {
    skip "utilization" "the top level has no utilization target"
    check_layers
    check_partitions
    check_pins
  } else {
    check_utilization
    check_layers
    check_macros
    check_keepouts
    check_pins
    check_pin_settings
  }
  check_scan
} message]

if {$status} {
  incr check_failures
  puts "FAIL floorplan check of [expr {[info exists check_level] ? $check_level : "?"}] stopped: $message"
}
puts "floorplan check: $check_items items, $check_failures failed"
exit [expr {$check_failures > 0 ? 1 : 0}]
