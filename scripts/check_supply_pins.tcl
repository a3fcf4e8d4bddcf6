# Every power and ground pin of every cell is on a supply net
#
#   SUPPLY_DB=... openroad -exit -no_init scripts/check_supply_pins.tcl
# fails, naming the first pins, when any pin is on no net.
source [file join [file dirname [info script]] .. flow supply_pins.tcl]
read_db $::env(SUPPLY_DB)
set open [rma_unconnected_supply_pins [ord::get_db_block]]
if {[llength $open]} {
  error "supply pins: [llength $open] power or ground pins on no net, first [lrange $open 0 5]"
}
puts "supply pins: PASS, every power and ground pin is on a net"
