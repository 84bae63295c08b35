# Final netlist of a level with its power and ground pins

set_thread_count $::env(THREADS)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BUILD_DIR)/final.odb
write_verilog -include_pwr_gnd $::env(BUILD_DIR)/final_pg.v
