# Final report preparation

# The platform gives M8 and M9 no resistance, and the final report's drop
# analysis stops on them (PSM-0021). The straps on M9 get the resistance
# per square of the kit's extraction rules; M8 is set as well, since
# via stacks cross it.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
puts "final report: M8 and M9 resistance set for the drop analysis"

# Connect the supply pins of the cells that global_connect skips
# (flow/supply_pins.tcl), and stop if any supply pin is still on no net.
source [file join [file dirname [info script]] supply_pins.tcl]
set block [ord::get_db_block]
set before [llength [rma_unconnected_supply_pins $block]]
set marked [rma_connect_supply_pins $block]
set open [rma_unconnected_supply_pins $block]
puts "final report: $before supply pins on no net before, $marked dont_touch cells connected"
if {[llength $open]} {
  error "final report: [llength $open] supply pins on no net, first [lrange $open 0 5]"
}
