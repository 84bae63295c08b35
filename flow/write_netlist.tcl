# Verilog netlist of a placed level, for the equivalence check

read_db $::env(DB_FILE)

# Ports named in REMOVE_PORTS leave the netlist and their nets stay inside.
# The equivalence check needs this for scan outputs, which the RTL ties off.
set block [ord::get_db_block]
foreach name $::env(REMOVE_PORTS) {
  set found 0
  foreach port [$block getBTerms] {
    set port_name [$port getName]
    if {$port_name eq $name || [string match "$name\\\[*\\\]" $port_name]} {
      odb::dbBTerm_destroy $port
      incr found
    }
  }
  if {$found == 0} {
    puts "write_netlist: no port $name"
    exit 1
  }
  puts "write_netlist: removed $found bits of $name"
}

write_verilog $::env(NETLIST_FILE)
