# Timing of a global-routed database
#
# make grt-timing FLOW_VARIANT=NAME: reads 5_1_grt.odb, estimates
# parasitics from the global routes, reads the flow's constraints again
# with the built tree, and prints setup and hold per clock and corner.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 5_1_grt.odb 5_1_grt.sdc
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source $::env(FLOW_SDC)
foreach corner {slow fast} {
  foreach clock {core_clk half_clk scan_clk} {
    foreach delay {max min} {
      set failing [find_timing_paths -path_group $clock -corner $corner -path_delay $delay \
        -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1]
      set worst [find_timing_paths -path_group $clock -corner $corner -path_delay $delay -group_path_count 1]
      if {![llength $worst]} {
        error "grt timing: no $delay path in $clock at $corner"
      }
      puts [format "grt timing: %-4s %-8s %-5s WNS %8.1f ps  %6d failing endpoints" $corner $clock \
        [dict get {max setup min hold} $delay] [sta::time_sta_ui [[lindex $worst 0] slack]] [llength $failing]]
    }
  }
}
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/grt_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 1 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/grt_hold_paths.rpt
