# Top-level power grid: cell rails, M5 straps in the top area, M8 and M9 mesh over the die

source flow/iocu/settings.tcl
set out_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $out_dir/scan_swap.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Its rails and M5 straps stop at the partitions, and the mesh passes over them.
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $top_m5_pitch -offset 0.3
set mesh_spacing [expr {$mesh_pitch / 2.0 - $mesh_width}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 4.0}]
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch $mesh_pitch \
  -offset [expr {$mesh_pitch / 4.0}]
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}

# The stock via arrays above M5 break the kit's cut spacing, so every stack and array up to
# the mesh gets an explicit cut pitch. A stack under a full-width M8 strap left M6 pads 0.99 um
# tall, over the kit's 0.64 um for M6 across its direction (M6.W.2 in sign-off's DRC), so the
# stacks keep to six rows of cuts.
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $mesh_via_rows
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
# Each block brings its own M5 straps, which join the M8 mesh through stacked vias.
# Sign-off's drop analysis feeds a partition's current into every one of its M5 straps at the
# partition's centre line. With the die's mesh that current ran up to 7 um along a 0.12 um strap
# to the next M8 crossing: 14.4 mV on VDD at the slices' centres, 2.05%, in the top's first
# whole run (runs/signoff_third_pass.rst). So a VDD and a VSS strap now lie on either side of
# each partition's centre line, 0.55 um from it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices {}
set others {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  if {[[$inst getMaster] getName] eq "iocu_slice"} {
    lappend slices [$inst getName]
  } else {
    lappend others [$inst getName]
  }
}
set partitions [concat $slices $others]

# The slices get their own M8 mesh, of the die's pitch, placed about their centre line; the
# die's M8 stops at their edges and its M9 passes over them.
set height [expr {[[[$block findInst [lindex $slices 0]] getMaster] getHeight] / double($dbu)}]
set first [expr {($height - $centre_strap_width - $centre_strap_spacing) / 2.0}]
set first [expr {$first - floor($first / $mesh_pitch) * $mesh_pitch}]
define_pdn_grid -name slices -voltage_domains CORE -macro -instances $slices -starts_with POWER
add_pdn_stripe -grid slices -layer M8 -width $centre_strap_width -spacing $centre_strap_spacing \
  -pitch $mesh_pitch -offset $first
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $mesh_via_rows
add_pdn_connect -grid slices -layers {M8 M9} -cut_pitch {0.114 0.114}

# The ordering engine stands about 6 um from the slices above and below it. A mesh of its own cut the
# die's straps at its edges, and the straps that the grid generator then added to feed those
# gaps' rails stood 0.06 um apart (M8 spacing at detailed route). So the die's mesh passes over
# it as before, and its centre pair is drawn after the grid, below.
define_pdn_grid -name partitions -voltage_domains CORE -macro -instances $others
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $mesh_via_rows

pdngen

# centre pair of a partition that the die's mesh crosses
# The straps take the vias that the grid generator made for the slices' mesh, whose crossings
# have the same widths: M5 straps of 0.12 um, M8 straps of centre_strap_width and M9 of
# mesh_width. Each must be clear of the die's straps of the other net by the M8 spacing.
proc via_named {name} {
  set via [[ord::get_db_block] findVia $name]
  if {$via eq "NULL"} {
    error "no via $name in the grid"
  }
  return $via
}
proc dbu_of {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc draw_centre_pair {name} {
  global centre_strap_width centre_strap_spacing
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {[$inst getOrient] ne "R0"} {
    error "$name: centre pair drawn only for unflipped partitions"
  }
  set m8 [[ord::get_db_tech] findLayer M8]
  set stack [lmap via {VIA56_6_1_78_78 via6_7_120_600_6_1_78_78 via7_8_120_600_6_1_78_78} {via_named $via}]
  set to_m9 [via_named via8_9_1000_600_5_9_114_114]
  # bounding box of each stack's pads on M6 and M7, relative to the via centre
  set pad_boxes {}
  foreach layer {M6 M7} {
    set box {}
    foreach via $stack {
      foreach shape [$via getBoxes] {
        if {[[$shape getTechLayer] getName] ne $layer} continue
        set edges [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {$box eq {}} {
          set box $edges
        } else {
          lassign $box bx1 by1 bx2 by2
          lassign $edges ex1 ey1 ex2 ey2
          set box [list [expr {min($bx1, $ex1)}] [expr {min($by1, $ey1)}] \
            [expr {max($bx2, $ex2)}] [expr {max($by2, $ey2)}]]
        }
      }
    }
    lappend pad_boxes $layer $box
  }
  set box [$inst getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  set half [expr {round(($centre_strap_width + $centre_strap_spacing) / 2.0 * [$block getDbUnitsPerMicron])}]
  set width [expr {round($centre_strap_width * [$block getDbUnitsPerMicron])}]
  lassign [$inst getOrigin] origin_x origin_y
  foreach net_name {VDD VSS} y [list [expr {$centre - $half}] [expr {$centre + $half}]] {
    set net [$block findNet $net_name]
    set xs {}
    foreach mpin [[[$inst getMaster] findMTerm $net_name] getMPins] {
      foreach pin_box [$mpin getGeometry] {
        if {[[$pin_box getTechLayer] getName] eq "M5"} {
          lappend xs [expr {$origin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2}]
        }
      }
    }
    set xs [lsort -integer $xs]
    set x1 [expr {[lindex $xs 0] - 60}]
    set x2 [expr {[lindex $xs end] + 60}]
    set y1 [expr {$y - $width / 2}]
    set y2 [expr {$y + $width / 2}]
    # M8 wires of a micron's width need a micron's spacing along long runs, narrower ones half
    # of that. A die strap of the same net that close to the centre strap already lies within
    # 2 um of the centre line, and serves in its place: drawn beside it, the centre strap broke
    # the M8 spacing to it.
    set served ""
    foreach other [concat [[$block findNet VDD] getSWires] [[$block findNet VSS] getSWires]] {
      foreach wire [$other getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $m8} continue
        set wide [expr {max([$wire yMax] - [$wire yMin], $width) >= [dbu_of 0.99975]}]
        set spacing [dbu_of [expr {$wide ? 1.0 : 0.5}]]
        if {[$wire xMax] > $x1 && [$wire xMin] < $x2 \
            && [$wire yMax] > $y1 - $spacing && [$wire yMin] < $y2 + $spacing} {
          if {[[$other getNet] getName] ne $net_name} {
            error "$name: the $net_name centre strap comes within the M8 spacing of [[$other getNet] getName]"
          }
          set served [expr {([$wire yMin] + [$wire yMax]) / 2}]
        }
      }
    }
    if {$served ne ""} {
      puts [format "centre strap of %s on %s: the die's strap at %.3f um serves, %.3f um from the centre line" \
        $name $net_name [expr {$served / double([$block getDbUnitsPerMicron])}] \
        [expr {abs($served - $centre) / double([$block getDbUnitsPerMicron])}]]
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    odb::dbSBox_create $swire $m8 $x1 $y1 $x2 $y2 STRIPE
    foreach x $xs {
      foreach via $stack {
        odb::dbSBox_create $swire $via $x $y STRIPE
      }
      # Where two vias of the stack meet on M6 or M7, their pads differ, and the metal between
      # them must be one rectangle, as the grid generator draws it.
      foreach {layer pads} $pad_boxes {
        lassign $pads px1 py1 px2 py2
        odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] \
          [expr {$x + $px1}] [expr {$y + $py1}] [expr {$x + $px2}] [expr {$y + $py2}] STRIPE
      }
    }
    set crossings 0
    foreach other [$net getSWires] {
      foreach wire [$other getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        if {$x > $x1 && $x < $x2 && [$wire yMin] < $y1 && [$wire yMax] > $y2} {
          odb::dbSBox_create $swire $to_m9 $x $y STRIPE
          incr crossings
        }
      }
    }
    puts [format "centre strap of %s on %s at %.3f um: %d M5 straps, %d M9 straps" \
      $name $net_name [expr {$y / double([$block getDbUnitsPerMicron])}] [llength $xs] $crossings]
  }
}
foreach name $others {
  draw_centre_pair $name
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/pdn.odb
write_def $out_dir/pdn.def
