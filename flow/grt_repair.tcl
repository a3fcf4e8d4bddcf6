# Setup repair with global-route parasitics

# repair slew and capacitance
# The repairs after the tree see placement estimates only. Run 010's
# routed block missed setup by 236.7 ps at SS, and its worst path spent
# 0.96 ns in data alone, through single-drive cells on 20 fF nets at
# 0.2 to 0.35 ns of slew. Slew, capacitance and setup are repaired here
# again on the global router's parasitics, each followed by an incremental
# route. Hold is left to the ECO on the routed block.
estimate_parasitics -global_routing
puts "global route repair: before, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
report_worst_slack -max -digits 1
report_tns -digits 1
repair_design
puts "global route repair: after design repair, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# route the changes
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# repair setup
# As after the tree, only the worst 30% of the failing endpoints are
# worked on, and the last-gasp pass is skipped, to bound the time.
estimate_parasitics -global_routing
set ::env(TNS_END_PERCENT) 30
set ::env(SKIP_LAST_GASP) 1
if {[catch {repair_timing_helper -setup} message]} {
  puts "global route repair: setup repair stopped: $message"
}

# route the changes
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
