# rma_engine routing settings

# Stop detailed routing after 20 rounds. Violations left then are counted in
# the run record, and a run that needs more has a cause to find first.
export DETAILED_ROUTE_END_ITERATION = 20

# Skip the repair after global routing in this pass. Its hold repair meets
# the same 23,324 endpoints as the one after the tree (run 007).
export SKIP_INCREMENTAL_REPAIR = 1

# The final report's drop analysis needs a resistance on M8 and M9.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_pre.tcl

# Horizontal capacity over the upright macros (flow/grt_pre.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
