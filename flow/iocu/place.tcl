# Top-level placement of the top's own cells

source flow/iocu/settings.tcl
source tools/layout_hooks.tcl
set out_dir $::env(BUILD_DIR)
set_thread_count $::env(THREADS)
read_db $out_dir/scan_stitch.odb
source flow/iocu/common.tcl
read_constraints
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $signal_layers

# link repeaters
# Every link wire gets one repeater in each column of its half, from the floorplan's regions
# (${link}west0 in the west strip, then inwards). Repeaters and the spans between them are
# kept from later steps, because buffers that repair puts on a long span are legalised away
# from its wire.
set block [ord::get_db_block]
set vt [lindex $::env(VT_TAGS) 0]
set die_middle [expr {[[$block getDieArea] xMax] / 2}]

proc add_repeater {net region y cell} {
  global vt
  set block [ord::get_db_block]
  set box [lindex [[$block findRegion $region] getBoundaries] 0]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set buffer [insert_buffer -net $net -buffer_cell ${cell}_ASAP7_75t_$vt -location [list $x $y] \
    -buffer_name link_repeater -net_name link_repeater]
  set inst [$block findInst [get_full_name $buffer]]
  [$block findGroup $region] addInst $inst
  return $inst
}

proc columns_of {link half} {
  set block [ord::get_db_block]
  set names {}
  for {set k 0} {[$block findRegion ${link}$half$k] ne "NULL"} {incr k} {
    lappend names ${link}$half$k
  }
  if {[llength $names] < 2} {
    error "the floorplan left ${link}$half fewer than two repeater columns"
  }
  return $names
}

set spans {}
set repeaters {}
foreach link {link_w2e_ link_e2w_} {
  foreach term [$block getBTerms] {
    set name [$term getName]
    if {![string match ${link}* $name]} {
      continue
    }
    set box [[lindex [$term getBPins] 0] getBBox]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set half [expr {[$box xMin] < $die_middle ? "west" : "east"}]
    # A port's net keeps its name at the port, so a buffer put on it lands next to the port,
    # while on an inner net insert_buffer leaves the net's name on the new buffer's output. An
    # input's repeaters therefore go in from the pin inwards, each on the net that the last one
    # drives, and an output's go on its port net from the station outwards. Each span is the
    # input net of every repeater but the first.
    set columns [columns_of $link $half]
    set input [expr {[$term getIoType] eq "INPUT"}]
    set order [expr {$input ? $columns : [lreverse $columns]}]
    set net $name
    set first 1
    foreach region $order {
      set cell $span_driver
      if {!$input && $region eq [lindex $order end]} {
        set cell $span_receiver
      }
      set inst [add_repeater $net $region $y $cell]
      lappend repeaters [$inst getName]
      if {!$first} {
        lappend spans [[[$inst findITerm A] getNet] getName]
      }
      if {$input} {
        set net [[[$inst findITerm Y] getNet] getName]
      }
      set first 0
    }
  }
}
foreach span $spans {
  set pins [[[ord::get_db_block] findNet $span] getITerms]
  if {[llength $pins] != 2 || [llength [lsearch -all -inline -not -regexp \
      [lmap pin $pins {[$pin getInst] getName}] {^link_repeater}]] > 0} {
    error "link span $span does not join two repeaters alone"
  }
}
set_dont_touch [get_cells $repeaters]
set_dont_touch [get_nets $spans]
route_nets_on_layers [get_nets $spans] $link_layers

puts "link repeaters: [llength $repeaters], spans: [llength $spans]"

# input port buffers
# Inputs that meet gates get a buffer at the pin. Those that only reach
# registers, partitions, repeaters or the scan enable tree keep their wires,
# since 1,289 buffers at the pins overflowed the centre channel's mouths.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set port_buffers 0
set port_buffer_cells {}
foreach term [$block getBTerms] {
  set net [$term getNet]
  if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$term getName] in $clock_ports} {
    continue
  }
  set logic 0
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {![$master isBlock] && ![$master isSequential] && ![string match BUF* [$master getName]] \
        && ![string match HB* [$master getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set box [[lindex [$term getBPins] 0] getBBox]
  set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  lappend port_buffer_cells [insert_buffer -net [$net getName] -buffer_cell ${port_buffer}_ASAP7_75t_$vt \
    -location $location -buffer_name port_buffer -net_name port_buffer]
  incr port_buffers
}
puts "input port buffers: $port_buffers"
# In the routed runs so far rc_req_valid ended on a gate, although this pass had given it a
# buffer: a later repair step took the buffer out. The pin buffers are kept from repair.
set_dont_touch $port_buffer_cells

# output port buffers
# The scan chains' end gates drive their ports directly.
set chain_ends [get_cells scan_end_*]
unset_dont_touch $chain_ends
foreach term [$block getBTerms] {
  if {[string match scan_out* [$term getName]]} {
    insert_buffer -net [[$term getNet] getName] -buffer_cell ${port_buffer}_ASAP7_75t_$vt \
      -buffer_name port_buffer -net_name port_buffer
  }
}
set_dont_touch $chain_ends

# channel mouths
# Where the centre channel opens into the spine, the placer's buffers crowd together and their
# pins take the tracks that the channel's wires need to turn. A partial blockage on each side
# of both mouths thins them out.
proc box_of {name} {
  return [[[ord::get_db_block] findInst $name] getBBox]
}
set channel_x1 [expr {[ord::dbu_to_microns [[box_of u_slice0] xMax]] - $mouth_margin}]
set channel_x2 [expr {[ord::dbu_to_microns [[box_of u_slice1] xMin]] + $mouth_margin}]
set south_mouth [ord::dbu_to_microns [[box_of u_slice0] yMax]]
set north_mouth [ord::dbu_to_microns [[box_of u_slice2] yMin]]
set mouth_blockages {}
foreach {y1 y2} [list $south_mouth [expr {$south_mouth + $mouth_depth}] \
    [expr {$north_mouth - $mouth_depth}] $north_mouth] {
  lappend mouth_blockages [create_blockage -region [list $channel_x1 $y1 $channel_x2 $y2] \
    -max_density $mouth_density]
}

# The placer spreads cells where its own global routes crowd, judged with the capacities that
# the routing stage will use.
foreach {layers adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

# The mouth blockages only steer the placer. Taps stand under them, which the placement check
# refuses, so they go once the cells are legal.
foreach blockage $mouth_blockages {
  odb::dbBlockage_destroy $blockage
}
global_connect
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -format full_clock_expanded > $out_dir/place.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/place.drv.rpt

# static drop
# The kit gives M8 and M9 no resistance, so they get the extraction rules' values here.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $partition_power_w $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $partition_power_w $master]
  }
}
# The scan enable and test mode sit at 0 in functional use, so they must not
# toggle in the power estimate.
set_power_activity -input_ports {scan_en scan_mode} -activity 0
set_pdnsim_source_settings -bump_dx $bump_pitch -bump_dy $bump_pitch -bump_size $bump_size -bump_interval 2
foreach net {VDD VSS} {
  utl::redirectStringBegin
  analyze_power_grid -net $net -source_type BUMPS -voltage_file $out_dir/place.ir_$net.csv
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {![regexp {Percentage drop\s*:\s*([0-9.eE+-]+)} $log -> drop]} {
    error "no drop reported for $net"
  }
  if {$drop > $max_drop_percent} {
    error "static drop on $net is $drop%, over $max_drop_percent%"
  }
}

write_db $out_dir/place.odb
write_def $out_dir/place.def
