# Clock tree repair and legalization

# repair timing
# Setup first, on the worst 30% of the failing endpoints. At placement
# 371 endpoints failed, most of them behind a few high-fanout nets, and a
# full pass over 1,490 endpoints took over half an hour in run 007. Then
# hold, with the margin that the flow's command line gives. The platform
# bars every cell of fractional drive, the HB delay cells too: they are
# freed here, so that hold repair can use them in place of chains of
# buffers. Hold repair may add buffers up to 10% of the instances; at
# that limit it ends with an error, and the stage goes on with what is
# left, which the reports below show. In run 008 (v5) it met 17,191
# endpoints with the margin, took 28 minutes and 15,281 buffers
# (1,559 um2), and left -15.6 ps at the fast corner on 7 endpoints.
source [file join [file dirname [file normalize [info script]]] hold_cells.tcl]
set block [ord::get_db_block]
set before [llength [$block getInsts]]

# repair slew and capacitance
# The gate copies join their gate's enable and scan-enable nets, which the
# repair at placement had buffered for the gate alone. In run 010 sign-off
# found 530 pins over the slew limit at SS, most of them the copies' SE and
# ENA pins (0.94 ns against 0.32 ns). Clock nets are left to the tree.
puts "cts repair: before design repair [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
repair_design
puts "cts repair: after design repair [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
set ::env(TNS_END_PERCENT) 30
set ::env(SKIP_LAST_GASP) 1
repair_timing_helper -setup
if {![info exists ::env(CTS_HOLD_REPAIR)] || $::env(CTS_HOLD_REPAIR)} {
  foreach cell [get_lib_cells */HB*xp67_ASAP7_75t_*] {
    unset_dont_use $cell
  }
  if {[catch {repair_timing_helper -hold -max_buffer_percent 10} message]} {
    puts "cts repair: hold repair stopped: $message"
  }
} else {
  puts "cts repair: hold repair left out (CTS_HOLD_REPAIR=0)"
}

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# count hold buffers
set count 0
set area 0.0
foreach inst [$block getInsts] {
  if {[is_hold_cell $inst]} {
    incr count
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
  }
}
puts [format "cts repair: %d hold buffers, %.1f um2, %d cells added by repair" \
  $count $area [expr {[llength [$block getInsts]] - $before}]]

# report timing
set report [open $::env(REPORTS_DIR)/cts_timing.rpt w]
foreach corner {slow fast} {
  foreach clock {core_clk half_clk scan_clk} {
    foreach delay {max min} {
      set failing [find_timing_paths -path_group $clock -corner $corner -path_delay $delay \
        -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1]
      set total 0.0
      foreach path $failing {
        set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
      }
      set worst [find_timing_paths -path_group $clock -corner $corner -path_delay $delay -group_path_count 1]
      if {![llength $worst]} continue
      set line [format "%-4s %-8s %-5s WNS %8.1f ps  TNS %10.1f ps  %6d failing endpoints" \
        $corner $clock [dict get {max setup min hold} $delay] \
        [sta::time_sta_ui [[lindex $worst 0] slack]] $total [llength $failing]]
      puts "cts repair: $line"
      puts $report $line
    }
  }
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} > $::env(REPORTS_DIR)/cts_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} > $::env(REPORTS_DIR)/cts_hold_paths.rpt
