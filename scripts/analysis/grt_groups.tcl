# Clock arrival by balance group with global-route parasitics
#
# make grt-groups FLOW_VARIANT=NAME: reads 5_1_grt.odb, estimates
# parasitics from the global routes and, for each group of the balance
# step (flow/clock_balance.tcl: the clock gate, or the tap pin, that a
# register's branch leaves from), prints the mean, earliest and latest
# arrival at the slow corner, then the spread of the group means and the
# widest groups.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 5_1_grt.odb 5_1_grt.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(FLOW_SDC)

# the group of a clock pin, as the balance step finds it
set balance [open [file join $::env(FLOW_DIR) clock_balance.tcl]]
set text [read $balance]
close $balance
set start [string first "proc clock_group" $text]
set end [string first "# measure group means" $text]
if {$start < 0 || $end < 0} {
  error "grt groups: clock_group not found in flow/clock_balance.tcl"
}
eval [string range $text $start [expr {$end - 1}]]

set groups [dict create]
set count 0
foreach clock {core_clk half_clk} {
  foreach pin [get_pins -of_objects [all_registers -edge_triggered -clock $clock] -filter "is_clock == 1"] {
    set group [clock_group [sta::sta_to_db_pin $pin]]
    if {![llength $group]} {
      error "grt groups: no group for [get_full_name $pin]"
    }
    set arrival [get_property $pin arrival_max_rise]
    dict lappend groups "$clock [lindex $group 0]" $arrival
    incr count
  }
}
set rows {}
foreach key [dict keys $groups] {
  set values [lsort -real [dict get $groups $key]]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend rows [list $key [llength $values] $mean [lindex $values 0] [lindex $values end] \
    [expr {[lindex $values end] - [lindex $values 0]}]]
}
set means [lmap row $rows {lindex $row 2}]
set spreads [lsort -real [lmap row $rows {lindex $row 5}]]
puts [format "grt groups: %d registers in %d groups, group means %.1f to %.1f ps (spread %.1f ps)" \
  $count [llength $rows] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] \
  [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
puts [format "grt groups: spread inside a group: median %.1f ps, 90th percentile %.1f ps, widest %.1f ps" \
  [lindex $spreads [expr {[llength $spreads] / 2}]] \
  [lindex $spreads [expr {int([llength $spreads] * 0.9)}]] [lindex $spreads end]]
foreach row [lrange [lsort -real -decreasing -index 2 $rows] 0 9] {
  puts [format "grt groups: latest mean  %-60s %5d registers  mean %6.1f  min %6.1f  max %6.1f  spread %6.1f" {*}$row]
}
foreach row [lrange [lsort -real -increasing -index 2 $rows] 0 4] {
  puts [format "grt groups: earliest mean %-60s %5d registers  mean %6.1f  min %6.1f  max %6.1f  spread %6.1f" {*}$row]
}
foreach row [lrange [lsort -real -decreasing -index 5 $rows] 0 9] {
  puts [format "grt groups: widest     %-60s %5d registers  mean %6.1f  min %6.1f  max %6.1f  spread %6.1f" {*}$row]
}
