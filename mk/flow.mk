# Physical flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_VARIANT ?= base
FLOW_WORK = build/flow
FLOW_CORES = 8
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/rma_engine/$(FLOW_VARIANT)
FLOW_LOGS = $(FLOW_WORK)/logs/asap7/rma_engine/$(FLOW_VARIANT)
FLOW_REPORTS = $(FLOW_WORK)/reports/asap7/rma_engine/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS after the design configuration, so the
# list is given here. DFFHQx4 has no scan twin and must never be mapped.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(abspath flow/config.mk) \
  WORK_HOME=$(abspath $(FLOW_WORK)) \
  FLOW_VARIANT=$(FLOW_VARIANT) \
  NUM_CORES=$(FLOW_CORES) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)'

.PHONY: synth floorplan place check-floorplan check-floorplan-faults early cts

synth:
	@mkdir -p $(FLOW_WORK)
	$(ORFS) synth

# The stock macro step is replaced by flow/macro_place.tcl. Its output is
# removed first, because the step's log pipe hides the exit status.
floorplan: synth
	$(ORFS) do-2_1_floorplan
	rm -f $(FLOW_RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) run RUN_SCRIPT=$(abspath flow/macro_place.tcl) RUN_LOG_NAME_STEM=2_2_floorplan_macro
	test -f $(FLOW_RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

place: floorplan
	$(ORFS) do-place

check-floorplan: place
	CHECK_FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb CHECK_PLACED_DB=$(FLOW_RESULTS)/3_place.odb \
	  openroad -exit -no_init -threads $(FLOW_CORES) \
	  -log $(FLOW_LOGS)/check_floorplan.log scripts/check_floorplan.tcl

check-floorplan-faults: place
	FLOW_RESULTS=$(FLOW_RESULTS) tests/faults/check_floorplan_faults.sh

early: place
	signoff run signoff/rma_engine.toml --early $(FLOW_RESULTS)/3_place.odb

# The clock tree starts from the placed database of FLOW_VARIANT, or from a
# copy of another variant's when FLOW_FROM names one. The hold margin is
# given here because the floorplan's setup repair reads the same variable.
cts:
ifdef FLOW_FROM
	mkdir -p $(FLOW_RESULTS)
	cp $(FLOW_WORK)/results/asap7/rma_engine/$(FLOW_FROM)/3_place.odb $(FLOW_WORK)/results/asap7/rma_engine/$(FLOW_FROM)/3_place.sdc $(FLOW_RESULTS)/
endif
	test -f $(FLOW_RESULTS)/3_place.odb
	rm -f $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc
	$(ORFS) do-cts HOLD_SLACK_MARGIN=15
	test -f $(FLOW_RESULTS)/4_cts.odb
