# rma_engine build

SHELL := /bin/bash
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/rma_engine.toml
THREADS ?= 8

.PHONY: all test bench-signoff lint clean flow signoff

all: test

# CI entry point
# The bench checks run beside the flow (mk/ci.mk). -k lets every check
# report before the target fails.
test:
	$(MAKE) --no-print-directory -k -j4 ci-bench ci-flow CI_AFTER_BENCH=ci-bench \
	  FLOW_VARIANT=$(CI_VARIANT) FLOW_CORES=$(CI_FLOW_CORES)
	$(MAKE) --no-print-directory ci-bench-status

# Run the bench, design and lock checks
bench-signoff:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# Build the block from a clean checkout to GDS
flow: place
	$(MAKE) cts
	$(MAKE) grt
	$(MAKE) route
	$(MAKE) final

# Run the whole sign-off and the own checks on the final database
# The routed block (FLOW_VARIANT) goes through the scripted ECO
# (flow/eco.tcl) three times: into FLOW_VARIANT-eco1, which also widens
# the supply stacks, then FLOW_VARIANT-eco2 and FLOW_VARIANT-eco, each
# starting from the pass before it and its extracted wires. The block
# signed off in run 017 took three passes (runs 015 to 017); a pass that
# changes no net is not routed again (flow/eco_route.tcl). Sign-off, the own checks,
# the simulations on the final netlist and the hand-off views all read
# FLOW_VARIANT-eco; the floorplan check reads the placed block. Every
# step runs, and the target fails at the end if any of them failed.
ECO_FIRST = $(FLOW_VARIANT)-eco1
ECO_SECOND = $(FLOW_VARIANT)-eco2
ECO_VARIANT = $(FLOW_VARIANT)-eco
BASE_RESULTS = $(FLOW_WORK)/results/asap7/rma_engine/$(FLOW_VARIANT)
FINAL_DB = $(FLOW_WORK)/results/asap7/rma_engine/$(ECO_VARIANT)/6_final.odb
SIGNOFF_STEPS = "signoff-run FLOW_VARIANT=$(ECO_VARIANT)" check-floorplan \
  "check-physical FLOW_VARIANT=$(ECO_VARIANT) CHECK_FLOORPLAN_DB=$(BASE_RESULTS)/2_floorplan.odb" \
  "scan-shift SCAN_DB=$(FINAL_DB)" "four-state FOUR_STATE_NETLIST=build/scan/scan_netlist.v" \
  latency "handoff FLOW_VARIANT=$(ECO_VARIANT)" "handoff-check FLOW_VARIANT=$(ECO_VARIANT)"
signoff: flow
	$(MAKE) --no-print-directory eco FLOW_VARIANT=$(ECO_FIRST) ECO_FROM=$(FLOW_VARIANT) ECO_PDN_VIAS=1
	$(MAKE) --no-print-directory eco FLOW_VARIANT=$(ECO_SECOND) ECO_FROM=$(ECO_FIRST) ECO_PDN_VIAS=0
	$(MAKE) --no-print-directory eco FLOW_VARIANT=$(ECO_VARIANT) ECO_FROM=$(ECO_SECOND) ECO_PDN_VIAS=0
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: make $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed [$$step]"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"

signoff-run:
	signoff run $(SIGNOFF_CONFIG) -D variant=$(FLOW_VARIANT) -j $(THREADS) --out build/signoff/rma_engine

# Lint the RTL
LINT_CELLS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-TIMESCALEMOD -Wno-SPECIFYIGN \
	  -Irtl --top-module rma_engine tb/models/lint.vlt rtl/*.v $(addprefix -v ,$(wildcard tb/models/*.v)) \
	  -v $(LINT_CELLS)/asap7sc7p5t_AO_RVT_TT_201020.v -v $(LINT_CELLS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

clean:
	rm -rf build/*

include $(wildcard mk/*.mk)
