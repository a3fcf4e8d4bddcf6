# Detailed routing, continued from a saved route

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
erase_non_stage_variables route
set_propagated_clock [all_clocks]

# route further rounds
# The router keeps the saved wires and goes on from them, so a route that
# needs more rounds than one working session holds is continued in the
# next. On a small block from the flow's examples, a route saved after one
# round (63 violations) kept 49 through its first three rounds, which
# start from no markers, and had none after the fourth.
set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1]
log_cmd detailed_route {*}$arguments

check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
if {![design_is_routed]} {
  error "Design has unrouted nets."
}
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
