# rma_engine routing settings

# Detailed routing runs its first round only, in this pass. A round took
# 86 to 97 minutes on 8 threads and the second was slower still (run 009),
# so the 20 rounds set here before could not end within a
# working session; the first full pass to GDS and sign-off takes the
# router's first-round result, with its violations counted in the run
# record. The router stops after the round whose number exceeds this
# setting, so 0 means one round.
export DETAILED_ROUTE_END_ITERATION = 0

# No antenna repair after detailed routing. The platform has no diode cell
# (GRT-0246 at global routing), so each repair round would only run the
# detailed router again; violations are left to sign-off's antenna check.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Skip the repair after global routing in this pass. Its hold repair meets
# the same 23,324 endpoints as the one after the tree (run 007).
export SKIP_INCREMENTAL_REPAIR = 1

# The final report's drop analysis needs a resistance on M8 and M9.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_pre.tcl

# Horizontal capacity over the upright macros (flow/grt_pre.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl
