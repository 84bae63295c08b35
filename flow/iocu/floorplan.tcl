# Top-level floorplan: outline, partitions, pins, H-tree and station places

source flow/iocu/settings.tcl
set out_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)

# libraries and netlist
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(IOCU_BLOCK_LEFS)] {
  read_lef $lef
}
source flow/iocu/common.tcl
read_verilog $::env(IOCU_NETLIST)
link_design iocu
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

proc dbu {um} {
  return [ord::microns_to_dbu $um]
}

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# partition outlines
set slice_master [$db findMaster iocu_slice]
set order_master [$db findMaster iocu_order]
if {$slice_master eq "NULL" || $order_master eq "NULL"} {
  error "partition abstracts iocu_slice and iocu_order must be read"
}
set slice_w [um [$slice_master getWidth]]
set slice_h [um [$slice_master getHeight]]
set order_w [um [$order_master getWidth]]
set order_h [um [$order_master getHeight]]

# Width comes from two slices side by side, the centre channel and the side strips. The 2:1
# outline then sets the height, and the die centre lies on a row boundary.
set least_w [expr {2 * $slice_w + $max_channel + 2 * $side_strip}]
set die_h [snap_up [expr {$least_w / 2.0}] [expr {2 * $row_height}]]
set die_w [expr {2 * $die_h}]
set slice_x [expr {($die_w - 2 * $slice_w - $max_channel) / 2.0}]
set centre_channel [expr {$die_w - 2 * ($slice_x + $slice_w)}]

# The spine takes u_order plus at most a full channel above and below it. Height left over
# goes to strips along the north and south edges, for the port buffers there.
set free_h [expr {$die_h - 2 * $slice_h}]
set spine_h [expr {min($free_h, $order_h + 2 * $max_channel)}]
set edge_strip [snap_up [expr {($free_h - $spine_h) / 2.0}] $row_height]
set spine_h [expr {$free_h - 2 * $edge_strip}]
set south_slice_y $edge_strip
set north_slice_y [expr {$die_h - $edge_strip - $slice_h}]

# u_order sits at the east end of the spine, its east edge in line with the slices'.
set order_y [expr {($die_h - $order_h) / 2.0}]

initialize_floorplan -die_area [list 0 0 $die_w $die_h] -core_area [list 0 0 $die_w $die_h] \
  -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# partitions
# A block's pins lie on the kit's tracks, so a copy's pins land on the top's tracks only if its
# origin suits its mirror: in a mirrored axis the origin plus the block's size must be twice the
# track offset, modulo the pitch. Pins on the north and south edges are on M5, the others on M4.
proc track_grid {layer_name axis} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$axis eq "x"} {
    lassign [$grid getGridPatternX 0] origin count step
  } else {
    lassign [$grid getGridPatternY 0] origin count step
  }
  return [list [um $origin] [um $step]]
}

proc on_tracks {value size mirrored layer_name axis direction} {
  lassign [track_grid $layer_name $axis] offset pitch
  set residue [expr {$mirrored ? 2 * $offset - $size : 0.0}]
  set steps [expr {($value - $residue) / $pitch}]
  set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
  return [expr {$residue + $steps * $pitch}]
}

# Slices move toward the centre when snapped, so that no channel grows.
set east_slice_x [expr {$die_w - $slice_x - $slice_w}]
set slice_plan [dict create \
  u_slice0 [list $slice_x up $south_slice_y up] \
  u_slice1 [list $east_slice_x down $south_slice_y up] \
  u_slice2 [list $slice_x up $north_slice_y down] \
  u_slice3 [list $east_slice_x down $north_slice_y down]]
foreach {name orient} $slice_instances {
  lassign [dict get $slice_plan $name] x x_direction y y_direction
  set mirror_x [expr {$orient in {MY R180}}]
  set mirror_y [expr {$orient in {MX R180}}]
  set x [on_tracks $x $slice_w $mirror_x M5 x $x_direction]
  set y [on_tracks $y $slice_h $mirror_y M4 y $y_direction]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
}
# Its east edge must not pass the slices' as placed, or it reaches into the east strip.
set order_x [um [[[$block findInst u_slice1] getBBox] xMax]]
set order_x [on_tracks [expr {$order_x - $order_w}] $order_w 0 M5 x down]
set order_y [on_tracks $order_y $order_h 0 M4 y down]
place_macro -macro_name $order_instance -location [list $order_x $order_y] -orientation R0 -exact

foreach name [concat [dict keys $slice_plan] $order_instance] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "partition $name is not in the netlist"
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  odb::dbBlockage_create $block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Every partition pin must sit on one of the top's tracks of its layer, or the router cannot
# reach it. place_macro checks only some layers, so all are checked here.
set off_track {}
foreach name [concat [dict keys $slice_plan] $order_instance] {
  foreach term [[$block findInst $name] getITerms] {
    set mterm [$term getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set box [$term getBBox]
    if {[$layer getDirection] eq "VERTICAL"} {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      set patterns [$grid getNumGridPatternsX]
    } else {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set patterns [$grid getNumGridPatternsY]
    }
    set on_track 0
    for {set i 0} {$i < $patterns} {incr i} {
      if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX $i] origin count step
      } else {
        lassign [$grid getGridPatternY $i] origin count step
      }
      if {($centre - $origin) % $step == 0} {
        set on_track 1
      }
    }
    if {!$on_track} {
      lappend off_track "$name/[$mterm getName] ([$layer getName])"
    }
  }
}
if {[llength $off_track] > 0} {
  error "[llength $off_track] partition pins are off the top's tracks, first [lrange $off_track 0 2]"
}

# channels and the top area east of the centre, as placed
proc box_of {name} {
  return [[[ord::get_db_block] findInst $name] getBBox]
}
set centre_channel [um [expr {[[box_of u_slice1] xMin] - [[box_of u_slice0] xMax]}]]
set order_channel [um [expr {max([[box_of $order_instance] yMin] - [[box_of u_slice1] yMax], \
  [[box_of u_slice3] yMin] - [[box_of $order_instance] yMax])}]]
set east_face [um [expr {[[box_of $order_instance] xMin] - [[box_of u_slice1] xMin]}]]
set spine_h [um [expr {[[box_of u_slice2] yMin] - [[box_of u_slice0] yMax]}]]
puts [format "die %.3f x %.3f, spine %.3f, side strips %.3f, edge strips %.3f" $die_w $die_h \
  $spine_h [um [[box_of u_slice0] xMin]] [um [[box_of u_slice0] yMin]]]
puts [format "channels: centre %.3f, u_order to slices %.3f; top area facing the east slices %.3f" \
  $centre_channel $order_channel $east_face]
if {$centre_channel > $max_channel || $order_channel > $max_channel} {
  error "a channel between partitions is wider than $max_channel um"
}
set order_gap [um [expr {min([[box_of $order_instance] yMin] - [[box_of u_slice1] yMax], \
  [[box_of u_slice3] yMin] - [[box_of $order_instance] yMax])}]]
if {$order_gap < 2 * $row_height} {
  error "$order_instance leaves only $order_gap um to a slice: its height no longer fits the spine"
}
if {$east_face < 70.0} {
  error "only $east_face um of top area faces the east slices' inner corners"
}

# pins
source flow/iocu/pins.tcl

# H-tree places
# Buffer sites are held by hard blockages, and their centres go to floorplan.htree.tcl for the
# clock tree script, which removes a site's blockage before it places the buffer there.
proc pin_centre {inst_name pin_name} {
  set term [[[ord::get_db_block] findInst $inst_name] findITerm $pin_name]
  set box [$term getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set centre_x [um [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]]
set centre_y [expr {$die_h / 2.0}]
lassign $clock_site_size site_w site_h
set top_tap_x [expr {$centre_x - 2 * $site_w}]

# Each arm stands where its wires to the two slice leaves and to its third tap are equally
# long. At the midpoint of the arm the top's own tap, next to the split, was 17 ps early at
# the clock tree with the slices of 329 um. The west arm's place follows from the top's tap,
# and the east arm mirrors it, since u_order's tap lies about a leaf's distance beyond it.
lassign [pin_centre u_slice0 clk] leaf_x leaf_y
set leaf_dy [expr {$centre_y - $leaf_y - $clock_leaf_offset}]
set arm_x [expr {($top_tap_x + $leaf_x - $leaf_dy) / 2.0}]
set sites [dict create \
  root [list $centre_x [expr {$edge_strip / 2.0}]] \
  trunk [list $centre_x [expr {($edge_strip + $centre_y) / 2.0}]] \
  split [list $centre_x $centre_y] \
  arm_west [list $arm_x $centre_y] \
  arm_east [list [expr {2 * $centre_x - $arm_x}] $centre_y]]

# Each leaf site is just off its slice's clock pin, in the spine.
foreach {name orient} $slice_instances {
  lassign [pin_centre $name clk] x y
  set toward [expr {$y < $centre_y ? 1 : -1}]
  dict set sites leaf_$name [list $x [expr {$y + $toward * $clock_leaf_offset}]]
}
lassign [pin_centre $order_instance clk] x y
dict set sites tap_$order_instance [list [expr {$x - $clock_leaf_offset}] $y]
dict set sites tap_top [list $top_tap_x $centre_y]

# wire from each arm to its taps, along the die's axes
foreach {arm taps} {arm_west {leaf_u_slice0 leaf_u_slice2 tap_top} \
    arm_east {leaf_u_slice1 leaf_u_slice3 tap_u_order}} {
  lassign [dict get $sites $arm] ax ay
  set lengths {}
  foreach tap $taps {
    lassign [dict get $sites $tap] tx ty
    lappend lengths [format "%s %.1f" $tap [expr {abs($tx - $ax) + abs($ty - $ay)}]]
  }
  puts "H-tree $arm at [format %.2f $ax]: [join $lengths {, }] um"
}

set htree_file [open $out_dir/floorplan.htree.tcl w]
dict for {name centre} $sites {
  lassign $centre x y
  set x1 [snap_down [expr {$x - $site_w / 2.0}] $site_width]
  set y1 [snap_down [expr {$y - $site_h / 2.0}] $row_height]
  odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu [expr {$x1 + $site_w}]] [dbu [expr {$y1 + $site_h}]]
  puts $htree_file [format "set htree_site(%s) {%.3f %.3f}" $name $x $y]
}
close $htree_file

# link stations
# Each station is fenced at the split, w2e on its north side and e2w on its south side,
# sized from its own cells.
foreach {station side} $stations {
  set side [expr {$side eq "north" ? 1 : -1}]
  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match "${station}.*" [$inst getName]]} {
      lappend members $inst
      set master [$inst getMaster]
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  if {[llength $members] == 0} {
    error "no cells of $station found"
  }
  set fence_h [snap_up [expr {$area / $station_utilization / $station_width}] $row_height]
  set x1 [snap_down [expr {$centre_x - $station_width / 2.0}] $site_width]
  set near [expr {$centre_y + $side * $site_h}]
  set far [expr {$near + $side * $fence_h}]
  set y1 [expr {min($near, $far)}]
  set y2 [expr {max($near, $far)}]
  if {$y1 < [um [[box_of u_slice0] yMax]] || $y2 > [um [[box_of u_slice2] yMin]]} {
    error "fence of $station does not fit in the spine"
  }
  set region [odb::dbRegion_create $block $station]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu [expr {$x1 + $station_width}]] [dbu $y2]
  set group [odb::dbGroup_create $region $station]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "%s: %d cells, %.1f um2, fence %.2f x %.2f" $station [llength $members] $area $station_width $fence_h]
}

# link repeater places
# Each link runs through the spine, with its repeaters in columns across its band of tracks:
# one in each side strip beside the pins, others on top rows at most link_span_max apart
# between the strip and the station fences, and on the east, one column just west of u_order,
# from which a span crosses u_order on M6 to the east strip. Exclusive regions keep other cells
# out until placement fills them. Columns are named by half and number, from the die edge in.
set die [$block getDieArea]
set station_x1 [snap_down [expr {$centre_x - $station_width / 2.0}] $site_width]
set station_x2 [expr {$station_x1 + $station_width}]
set west_strip [um [[box_of u_slice0] xMin]]
set east_strip [um [[box_of u_slice1] xMax]]
set order_west [um [[box_of $order_instance] xMin]]

# column centres from one point to another, the last at the other end
proc spaced {from to span_max} {
  set length [expr {$to - $from}]
  set count [expr {int(ceil(abs($length) / $span_max))}]
  set centres {}
  for {set k 1} {$k <= $count} {incr k} {
    lappend centres [expr {$from + $k * $length / $count}]
  }
  return $centres
}

# The innermost column stands against the station fence, since repair buffered the last
# 100 um to the station with small cells and hold delay cells in the first trial.
set half_column [expr {$link_column_width / 2.0}]
set order_column [expr {$order_west - $link_order_gap - $half_column}]
set columns [dict create \
  west [concat [list [list [um [$die xMin]] $west_strip]] \
    [spaced $west_strip [expr {$station_x1 - $half_column}] $link_span_max]] \
  east [concat [list [list $east_strip [um [$die xMax]]] $order_column] \
    [spaced $order_column [expr {$station_x2 + $half_column}] $link_span_max]]]

set margin [dbu $link_region_margin]
foreach link {link_w2e_ link_e2w_} {
  set low {}
  set high {}
  foreach term [$block getBTerms] {
    if {[string match ${link}* [$term getName]]} {
      set box [[lindex [$term getBPins] 0] getBBox]
      set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
      set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    }
  }
  set y1 [expr {max($low - $margin, [[box_of u_slice0] yMax])}]
  set y2 [expr {min($high + $margin, [[box_of u_slice2] yMin])}]
  dict for {half centres} $columns {
    set k 0
    foreach centre $centres {
      if {[llength $centre] == 2} {
        lassign $centre x1 x2
      } else {
        set x1 [snap_down [expr {$centre - $link_column_width / 2.0}] $site_width]
        set x2 [expr {$x1 + $link_column_width}]
      }
      foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [dbu $x2] > [$area xMin] && [dbu $x1] < [$area xMax] \
            && $y2 > [$area yMin] && $y1 < [$area yMax]} {
          error "repeater column ${link}$half$k overlaps the blockage at [um [$area xMin]] [um [$area yMin]]"
        }
      }
      set region [odb::dbRegion_create $block ${link}$half$k]
      $region setRegionType EXCLUSIVE
      odb::dbBox_create $region [dbu $x1] $y1 [dbu $x2] $y2
      odb::dbGroup_create $region ${link}$half$k
      puts [format "%s%s%d: x %.2f to %.2f, y %.2f to %.2f" $link $half $k $x1 $x2 [um $y1] [um $y2]]
      incr k
    }
  }
}

# The centre channel is kept free of cells beside the slices, so that its mouths at the spine
# keep their tracks for the wires that turn there. Empty exclusive regions do that and leave the
# rows their taps; the clock sites in the channel stay out of them.
set channel_x1 [[box_of u_slice0] xMax]
set channel_x2 [[box_of u_slice1] xMin]
foreach slice {u_slice0 u_slice2} {
  set intervals [list [list [[box_of $slice] yMin] [[box_of $slice] yMax]]]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] || [$area xMax] <= $channel_x1 || [$area xMin] >= $channel_x2} {
      continue
    }
    set cut {}
    foreach interval $intervals {
      lassign $interval low high
      if {[$area yMax] <= $low || [$area yMin] >= $high} {
        lappend cut $interval
        continue
      }
      if {[$area yMin] > $low} {
        lappend cut [list $low [$area yMin]]
      }
      if {[$area yMax] < $high} {
        lappend cut [list [$area yMax] $high]
      }
    }
    set intervals $cut
  }
  set region [odb::dbRegion_create $block closed_$slice]
  $region setRegionType EXCLUSIVE
  foreach interval $intervals {
    lassign $interval low high
    odb::dbBox_create $region $channel_x1 $low $channel_x2 $high
  }
  odb::dbGroup_create $region closed_$slice
}

# taps
set tap_cell TAPCELL_ASAP7_75t_[lindex $::env(VT_TAGS) 0]
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo

# A tap that lands on a clock buffer site moves just west of it.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    continue
  }
  set box [$inst getBBox]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] \
        && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {[$area xMin] - [$box getDX]}] [$box yMin]
      $inst setPlacementStatus FIRM
    }
  }
}

write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
