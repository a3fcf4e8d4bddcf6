# Scan shift and four-state reset simulation

SCAN_WORK := build/scan
SCAN_DB ?= $(FLOW_WORK)/results/asap7/rma_engine/$(FLOW_VARIANT)/3_place.odb
SCAN_THREADS ?= 2
SCAN_SIMULATOR ?= verilator
SCAN_SEGMENT ?= 1536
SCAN_ENV = SCAN_THREADS=$(SCAN_THREADS) SCAN_SIMULATOR=$(SCAN_SIMULATOR) SCAN_SEGMENT=$(SCAN_SEGMENT)
FOUR_STATE_NETLIST ?= $(FLOW_WORK)/results/asap7/rma_engine/$(FLOW_VARIANT)/1_2_yosys.v

.PHONY: scan-shift scan-shift-fault four-state four-state-fault

# Shift patterns through every chain of the database
scan-shift:
	SCAN_DB=$(SCAN_DB) SCAN_WORK=$(SCAN_WORK) $(SCAN_ENV) scripts/scan_shift.sh

# Skip one flop in a copy of the netlist, which the flop count must catch
scan-shift-fault:
	@mkdir -p $(SCAN_WORK)/fault
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_WORK)/fault/scan_netlist.v \
	  openroad -exit -no_init -threads $(SCAN_THREADS) -log $(SCAN_WORK)/fault/scan_netlist.log scripts/scan_netlist.tcl > /dev/null
	tests/faults/scan_skip_flop.py $(SCAN_WORK)/fault/scan_netlist.v $(SCAN_WORK)/fault/scan_skip_flop.v
	@set -o pipefail; if SCAN_NETLIST=$(SCAN_WORK)/fault/scan_skip_flop.v SCAN_WORK=$(SCAN_WORK)/fault $(SCAN_ENV) \
	    scripts/scan_shift.sh 2>&1 | tee $(SCAN_WORK)/fault/scan_skip_flop.log; then \
	  echo "scan fault: FAIL, not caught (log $(SCAN_WORK)/fault/scan_skip_flop.log)"; exit 1; \
	fi
	@grep -q "^scan shift: chains hold" $(SCAN_WORK)/fault/scan_skip_flop.log || \
	  { echo "scan fault: FAIL, the run failed for another reason (log $(SCAN_WORK)/fault/scan_skip_flop.log)"; exit 1; }
	@echo "scan fault: caught"

# Reset and idle the netlist from unknown flops
four-state:
	FOUR_STATE_NETLIST=$(FOUR_STATE_NETLIST) FOUR_STATE_WORK=$(SCAN_WORK)/four_state scripts/four_state.sh

# Hold a reset synchronizer stage unknown, which must leave outputs unknown
four-state-fault:
	@mkdir -p $(SCAN_WORK)/four_state
	@set -o pipefail; if FOUR_STATE_NETLIST=$(FOUR_STATE_NETLIST) FOUR_STATE_WORK=$(SCAN_WORK)/four_state \
	    FOUR_STATE_NAME=reset_unknown FOUR_STATE_EXTRA=tests/faults/four_state_reset_unknown.v \
	    scripts/four_state.sh 2>&1 | tee $(SCAN_WORK)/four_state/reset_unknown.out; then \
	  echo "four state fault: FAIL, not caught"; exit 1; \
	fi
	@grep -q "unknown from cycle" $(SCAN_WORK)/four_state/reset_unknown.out || \
	  { echo "four state fault: FAIL, the run failed for another reason"; exit 1; }
	@echo "four state fault: caught"
