# Placement checks

set block [ord::get_db_block]

# check supply pins
# Buffers added by placement join the supplies only through the global
# connection rules that the grid step stored.
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      puts "check place: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      incr open
    }
  }
}
if {$open} {
  error "check place: $open supply pins are unconnected"
}
puts "check place: every supply pin is on its net"

# check grid
# M8 and M9 carry no resistance in the platform, and the grid analysis
# stops without one. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORTS_DIR)/grid_$net.rpt
  puts "check place: $net reaches every placed cell and macro"
}

# check constraints
# Multiple clocks per register are expected here, because the flow
# constraints leave test_mode free.
if {![check_setup -verbose -unconstrained_endpoints -no_input_delay -loops -generated_clocks]} {
  error "check place: the constraints leave paths unconstrained"
}
puts "check place: every endpoint is constrained"

# report timing
set report [open $::env(REPORTS_DIR)/place_timing.rpt w]
foreach clock {core_clk half_clk scan_clk} {
  # Read each path list before the next search, which frees it.
  set worst [find_timing_paths -path_group $clock -corner slow -path_delay max -group_path_count 1]
  if {![llength $worst]} continue
  set worst_slack [sta::time_sta_ui [[lindex $worst 0] slack]]
  set failing [find_timing_paths -path_group $clock -corner slow -path_delay max \
    -slack_max 0.0 -group_path_count 1000000 -endpoint_path_count 1]
  set total 0.0
  foreach path $failing {
    set total [expr {$total + [sta::time_sta_ui [$path slack]]}]
  }
  set line [format "%-9s slow setup WNS %8.1f ps  TNS %10.1f ps  %6d failing endpoints" \
    $clock $worst_slack $total [llength $failing]]
  puts "check place: $line"
  puts $report $line
}
foreach clock {core_clk half_clk scan_clk} {
  set paths [find_timing_paths -path_group $clock -corner fast -path_delay min \
    -group_path_count 1 -sort_by_slack]
  if {[llength $paths]} {
    set line [format "%-9s fast hold  WNS %8.1f ps" $clock [sta::time_sta_ui [[lindex $paths 0] slack]]]
    puts "check place: $line"
    puts $report $line
  }
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  -fields {fanout cap slew} > $::env(REPORTS_DIR)/place_paths.rpt
