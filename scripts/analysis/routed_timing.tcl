# Timing of a routed database with its extracted wires
#
# make routed-timing FLOW_VARIANT=NAME: reads 6_final.odb and the final
# stage's 6_final.spef for each corner, reads the flow's constraints again
# with the built tree, and prints setup and hold per clock and corner, as
# make grt-timing does at global routing. Sign-off's own timing is the
# judge; this is the flow's view of the same layout.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables final
load_design 6_final.odb 6_final.sdc
set spef $::env(RESULTS_DIR)/6_final.spef
if {![file exists $spef]} {
  error "routed timing: $spef not found"
}
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(FLOW_SDC)
foreach corner {slow fast} {
  foreach clock {core_clk half_clk scan_clk} {
    foreach delay {max min} {
      set failing [find_timing_paths -path_group $clock -corner $corner -path_delay $delay \
        -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]
      set worst [find_timing_paths -path_group $clock -corner $corner -path_delay $delay -group_path_count 1]
      if {![llength $worst]} {
        error "routed timing: no $delay path in $clock at $corner"
      }
      puts [format "routed timing: %-4s %-8s %-5s WNS %8.1f ps  %6d failing endpoints" $corner $clock \
        [dict get {max setup min hold} $delay] [sta::time_sta_ui [[lindex $worst 0] slack]] [llength $failing]]
    }
  }
}
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/routed_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 1 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/routed_hold_paths.rpt
