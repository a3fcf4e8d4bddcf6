# Where the clock insertion delay is spent
#
# make clock-stages FLOW_VARIANT=NAME: reads 4_cts.odb with the built
# tree (placement estimates for the wires) and, at the slow corner, splits
# each register's clock arrival into the part up to the root pin of its
# balance group (trunk, taps and balance chain; flow/clock_balance.tcl)
# and the part from that pin to the register (gate and leaf tree). It
# prints the spread of both parts per clock and the expanded clock path of
# the register with the median arrival.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
load_design 4_cts.odb 4_cts.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_SDC)

# the group of a clock pin, as the balance step finds it
set balance [open [file join [file dirname [file normalize [info script]]] .. .. flow clock_balance.tcl]]
set text [read $balance]
close $balance
set start [string first "proc clock_group" $text]
set end [string first "# measure group means" $text]
if {$start < 0 || $end < 0} {
  error "clock stages: clock_group not found in flow/clock_balance.tcl"
}
eval [string range $text $start [expr {$end - 1}]]

proc stats {values} {
  set values [lsort -real $values]
  set n [llength $values]
  set sum 0.0
  foreach value $values { set sum [expr {$sum + $value}] }
  return [format "min %6.1f  median %6.1f  mean %6.1f  max %6.1f ps  (%d)" \
    [lindex $values 0] [lindex $values [expr {$n / 2}]] [expr {$sum / $n}] [lindex $values end] $n]
}

foreach clock {core_clk half_clk} {
  set upper {}
  set lower {}
  set total {}
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock $clock] -filter "is_clock == 1"] {
    set group [clock_group [sta::sta_to_db_pin $pin]]
    if {![llength $group]} {
      error "clock stages: no group for [get_full_name $pin]"
    }
    set iterm [lindex $group 1]
    set root [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set at_root [get_property $root arrival_max_rise]
    set at_pin [get_property $pin arrival_max_rise]
    lappend upper $at_root
    lappend lower [expr {$at_pin - $at_root}]
    lappend total $at_pin
    lappend pins [list $at_pin [get_full_name $pin]]
  }
  puts "clock stages: slow $clock to the group root:     [stats $upper]"
  puts "clock stages: slow $clock group root to register: [stats $lower]"
  puts "clock stages: slow $clock register:               [stats $total]"
  set median [lindex [lsort -real -index 0 $pins] [expr {[llength $pins] / 2}] 1]
  puts "clock stages: $clock median register [get_full_name [get_cells -of_objects [get_pins $median]]]"
  report_checks -to [get_cells -of_objects [get_pins $median]] -path_delay max -corner slow \
    -format full_clock_expanded -fields {fanout cap slew} -digits 1 \
    > $::env(REPORTS_DIR)/clock_stages_$clock.rpt
}
