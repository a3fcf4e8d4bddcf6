# Netlist of a placed database

read_db $::env(SCAN_DB)
puts "scan netlist: writing $::env(SCAN_NETLIST)"
write_verilog $::env(SCAN_NETLIST)
