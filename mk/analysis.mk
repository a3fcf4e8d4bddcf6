# One-off analysis sessions behind figures of the run records

.PHONY: grt-timing grt-groups grt-balance-trial hold-by-group macro-pin-sides

# Setup and hold per clock and corner with global-route parasitics
grt-timing:
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/analysis/grt_timing.tcl) RUN_LOG_NAME_STEM=grt_timing

# Setup and hold per clock and corner on the routed, extracted block
.PHONY: routed-timing
routed-timing:
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/analysis/routed_timing.tcl) RUN_LOG_NAME_STEM=routed_timing

# Clock arrival by balance group with global-route parasitics
grt-groups:
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/analysis/grt_groups.tcl) RUN_LOG_NAME_STEM=grt_groups \
	  FLOW_DIR=$(abspath flow)

# Trial of balancing the clock groups on global-route delays
grt-balance-trial:
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/analysis/grt_balance_trial.tcl) RUN_LOG_NAME_STEM=grt_balance_trial

# Failing hold endpoints after the tree, by class and clock group
hold-by-group:
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/analysis/hold_by_group.tcl) RUN_LOG_NAME_STEM=hold_by_group

# Median position of the logic on each macro pin bus after placement
macro-pin-sides:
	MACRO_DB=$(FLOW_RESULTS)/3_place.odb openroad -exit -no_init scripts/analysis/macro_pin_sides.tcl

# Where the clock insertion delay is spent, from the tree stage's database
.PHONY: clock-stages
clock-stages:
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/analysis/clock_stages.tcl) RUN_LOG_NAME_STEM=clock_stages

# Clock tree of the balanced database at global routing, before repair
.PHONY: tree-grt
tree-grt:
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/analysis/tree_grt.tcl) RUN_LOG_NAME_STEM=tree_grt \
	  FLOW_DIR=$(abspath flow)

# Clock edges through one clock gate under case analysis (the 'tool:'
# reason under physical_hold_scan), with the installed sta
.PHONY: icg-probe
icg-probe:
	FLOW_HOME=$(FLOW_HOME) sta -no_init -exit scripts/analysis/icg_probe.tcl

# Layers of the clock trunk's nets: guides and routed wires per layer
# (TRUNK_STAGE=5_route, or 5_1_grt for the guides alone)
TRUNK_STAGE ?= 5_route
.PHONY: trunk-layers
trunk-layers:
	TRUNK_DB=$(FLOW_RESULTS)/$(TRUNK_STAGE).odb openroad -exit -no_init scripts/analysis/trunk_layers.tcl

# Drift of the clock arrivals from the tree step's estimate to global
# routing, by balance group
.PHONY: clock-drift
clock-drift:
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/analysis/clock_arrivals.tcl) RUN_LOG_NAME_STEM=clock_arrivals_cts \
	  CLOCK_STAGE=cts FLOW_DIR=$(abspath flow)
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/analysis/clock_arrivals.tcl) RUN_LOG_NAME_STEM=clock_arrivals_grt \
	  CLOCK_STAGE=grt FLOW_DIR=$(abspath flow)
	python3 scripts/analysis/clock_drift.py $(FLOW_REPORTS)/clock_arrivals_cts.txt \
	  $(FLOW_REPORTS)/clock_arrivals_grt.txt | tee $(FLOW_REPORTS)/clock_drift.txt

# Extent of the clock gates' leaf nets
.PHONY: leaf-spans
LEAF_STAGE ?= 5_1_grt
leaf-spans:
	LEAF_DB=$(FLOW_RESULTS)/$(LEAF_STAGE).odb openroad -exit -no_init -threads 1 scripts/analysis/leaf_spans.tcl
