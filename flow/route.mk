# rma_engine routing settings

# Skip the stock repair after global routing. Its hold repair meets the
# same 23,324 endpoints as the one after the tree (run 007). Slew and
# setup are repaired in flow/grt_repair.tcl instead.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl

# The final report's drop analysis needs a resistance on M8 and M9.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report_pre.tcl

# Horizontal capacity over the upright macros (flow/grt_pre.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_pre.tcl

# Detailed-routing settings (not read by global routing)
include $(FLOW_DIR)/drt.mk
