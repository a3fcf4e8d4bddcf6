# Trial: balance the clock groups on global-route delays
#
# make grt-balance-trial FLOW_VARIANT=NAME: reads 5_1_grt.odb, measures
# the balance groups' means with global-route parasitics, puts delay
# chains ahead of the early groups (as flow/clock_balance.tcl does on the
# placement estimate), places them, routes the changed nets again
# incrementally and measures again, twice; then prints setup and hold.
# Nothing is written back.
#
# Run twice on v10 in run 009: both times the session stopped in the timer
# (ORD-2018, a pin that is no longer an ITerm, in the arrival search of an
# input delay's reference pin) after the first pass had put 4,395 buffers
# in and global routing had ended its incremental pass; reading the
# constraints again after the insertion did not help. Not settled.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 5_1_grt.odb 5_1_grt.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(FLOW_SDC)
set block [ord::get_db_block]

# the balance step's procedures
set balance [open [file join [file dirname [info script]] ../../flow/clock_balance.tcl]]
set text [read $balance]
close $balance
set start [string first "proc clock_group" $text]
set end [string first "# insert delay chains" $text]
if {$start < 0 || $end < 0} {
  error "grt balance trial: procedures not found in flow/clock_balance.tcl"
}
set ::clock_balance_cell BUFx2_ASAP7_75t_L
eval [string range $text $start [expr {$end - 1}]]

proc report_timing_summary {when} {
  foreach {corner delay} {slow max fast min} {
    set failing [find_timing_paths -path_group core_clk -corner $corner -path_delay $delay \
      -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]
    set worst [find_timing_paths -path_group core_clk -corner $corner -path_delay $delay -group_path_count 1]
    puts [format "grt balance trial: %-6s %-4s core_clk %-5s WNS %8.1f ps  %6d failing endpoints" $when $corner \
      [dict get {max setup min hold} $delay] [sta::time_sta_ui [[lindex $worst 0] slack]] [llength $failing]]
  }
}
report_timing_summary before

set index 0
set stage_delay 20.0
for {set pass 1} {$pass <= 2} {incr pass} {
  set means [group_means]
  set values [lmap {key entry} $means {lindex $entry 0}]
  set target [tcl::mathfunc::max {*}$values]
  puts [format "grt balance trial: pass %d, %d groups, means %.1f to %.1f ps" $pass \
    [dict size $means] [tcl::mathfunc::min {*}$values] $target]
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [$inst getPlacementStatus]
  }
  global_route -start_incremental
  set inserted 0
  dict for {key entry} $means {
    lassign $entry mean root count
    set stages [expr {int(round(($target - $mean) / $stage_delay))}]
    if {$stages < 1} continue
    lassign [$root getAvgXY] found x y
    for {set stage 0} {$stage < $stages} {incr stage} {
      insert_delay $root clock_balance_grt_$index $x $y
      incr index
    }
    incr inserted $stages
  }
  puts "grt balance trial: pass $pass inserted $inserted buffers"
  # The port budgets refer to register clock pins; without reading the
  # constraints again the timer stopped on a stale reference pin
  # (ORD-2018) in the first trial.
  source $::env(FLOW_SDC)
  foreach inst [$block getInsts] {
    if {[dict exists $placed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name]} {
      $inst setPlacementStatus [dict get $placed $name]
    }
  }
  global_connect
  global_route -end_incremental
  estimate_parasitics -global_routing
}
set means [group_means]
set values [lmap {key entry} $means {lindex $entry 0}]
puts [format "grt balance trial: after, means %.1f to %.1f ps" \
  [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
report_timing_summary after
