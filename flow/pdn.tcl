# Power grid: the kit's M1 and M2 rails, M5 straps as the block's supply pins

source flow/setup.tcl
open_stage scan_swap

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# standard cells
define_pdn_grid -name core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing 0.072 -pitch $strap_pitch -offset [expr {$strap_pitch / 2}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The memories' supply pins are M4 bars across their width, so the core's M5
# straps that pass over a memory drop vias onto them.
define_pdn_grid -name memories -macro -cells $::env(MACROS) -halo [lrepeat 4 $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

pdngen

# checks
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build_dir/pdn.$net.rpt} result]} {
    fail "supply $net: $result"
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$term getMTerm] getName] is on no net"
    }
  }
}

save_stage pdn
