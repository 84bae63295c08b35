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
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend partitions [$inst getName]
  }
}
define_pdn_grid -name partitions -voltage_domains CORE -macro -instances $partitions
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows $mesh_via_rows

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/pdn.odb
write_def $out_dir/pdn.def
