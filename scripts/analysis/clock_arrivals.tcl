# Clock arrival at every register, as the balance step reads it
#
# make clock-drift FLOW_VARIANT=NAME runs this twice: with CLOCK_STAGE=cts
# on 4_cts.odb, with the placement estimates and the clock wire setting of
# the tree step (flow/clock_trunk.tcl: M6), and with CLOCK_STAGE=grt on
# 5_1_grt.odb, with the global router's parasitics. Each run writes one
# line a register clock pin to clock_arrivals_STAGE.txt in the reports:
# clock, pin, arrival at the slow corner in ps, x and y in um, and the
# balance group (flow/clock_balance.tcl). The arrival is the pin's
# arrival_max_rise, the latest over the clocks that reach it, which is the
# figure that the balance step equalizes.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CLOCK_STAGE)
if {$stage eq "cts"} {
  erase_non_stage_variables cts
  load_design 4_cts.odb 4_cts.sdc
} elseif {$stage eq "grt"} {
  erase_non_stage_variables grt
  load_design 5_1_grt.odb 5_1_grt.sdc
} else {
  error "clock arrivals: CLOCK_STAGE must be cts or grt, not '$stage'"
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {$stage eq "cts"} {
  set_wire_rc -clock -layer M6
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
source $::env(FLOW_SDC)

# the group of a clock pin, as the balance step finds it
set balance [open [file join $::env(FLOW_DIR) clock_balance.tcl]]
set text [read $balance]
close $balance
set start [string first "proc clock_group" $text]
set end [string first "# measure group means" $text]
if {$start < 0 || $end < 0} {
  error "clock arrivals: clock_group not found in flow/clock_balance.tcl"
}
eval [string range $text $start [expr {$end - 1}]]

set out [open $::env(REPORTS_DIR)/clock_arrivals_$stage.txt w]
set count 0
foreach clock {core_clk half_clk} {
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock $clock] -filter "is_clock == 1"] {
    set db_pin [sta::sta_to_db_pin $pin]
    set group [clock_group $db_pin]
    if {![llength $group]} {
      error "clock arrivals: no group for [get_full_name $pin]"
    }
    lassign [[$db_pin getInst] getLocation] x y
    puts $out [format "%s %s %.1f %.1f %.1f %s" $clock [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [lindex $group 0]]
    incr count
  }
}
close $out
if {$count == 0} {
  error "clock arrivals: no register clock pin found"
}
puts "clock arrivals: $count register clock pins written ($stage)"
