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

.PHONY: synth floorplan place check-floorplan check-floorplan-faults early cts cts-restart grt route final

# Each stage runs only when the content of its inputs has changed since its
# last good run (scripts/stage.sh), whatever the files' dates.
STAGE = scripts/stage.sh
FLOW_KEYS = $(FLOW_RESULTS)/keys
SYNTH_INPUTS = $(sort $(wildcard rtl/*.v)) constraints/flow.sdc flow/config.mk flow/check_constraints.tcl
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/macro_place.tcl flow/pdn.tcl flow/scan_swap.tcl
PLACE_INPUTS = flow/scan_stitch.tcl flow/check_place.tcl
CTS_INPUTS = flow/clock_trunk.tcl flow/cts_repair.tcl flow/clock_balance.tcl flow/cts_finish.tcl flow/hold_cells.tcl constraints/flow.sdc
GRT_INPUTS = flow/route.mk flow/grt_pre.tcl flow/grt_repair.tcl
ROUTE_INPUTS = flow/route.mk flow/drt.mk
FINAL_INPUTS = flow/route.mk flow/drt.mk flow/final_report_pre.tcl flow/supply_pins.tcl

synth:
	@mkdir -p $(FLOW_WORK)
	$(STAGE) synth $(FLOW_KEYS) $(FLOW_RESULTS)/1_synth.odb - $(SYNTH_INPUTS) -- \
	  $(MAKE) --no-print-directory synth-run

.PHONY: synth-run floorplan-run place-run cts-run grt-run route-run final-run
synth-run:
	rm -f $(FLOW_RESULTS)/1_*
	$(ORFS) synth

# The stock macro step is replaced by flow/macro_place.tcl. Its output is
# removed first, because the step's log pipe hides the exit status.
floorplan: synth
	$(STAGE) floorplan $(FLOW_KEYS) $(FLOW_RESULTS)/2_floorplan.odb synth $(FLOORPLAN_INPUTS) -- \
	  $(MAKE) --no-print-directory floorplan-run

floorplan-run:
	$(ORFS) do-2_1_floorplan
	rm -f $(FLOW_RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) run RUN_SCRIPT=$(abspath flow/macro_place.tcl) RUN_LOG_NAME_STEM=2_2_floorplan_macro
	test -f $(FLOW_RESULTS)/2_2_floorplan_macro.odb
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

place: floorplan
	$(STAGE) place $(FLOW_KEYS) $(FLOW_RESULTS)/3_place.odb floorplan $(PLACE_INPUTS) -- \
	  $(MAKE) --no-print-directory place-run

place-run:
	rm -f $(FLOW_RESULTS)/3_*
	$(ORFS) do-place

check-floorplan: place
	CHECK_FLOORPLAN_DB=$(FLOW_RESULTS)/2_floorplan.odb CHECK_PLACED_DB=$(FLOW_RESULTS)/3_place.odb \
	  openroad -exit -no_init -threads $(FLOW_CORES) \
	  -log $(FLOW_LOGS)/check_floorplan.log scripts/check_floorplan.tcl

check-floorplan-faults: place
	FLOW_RESULTS=$(FLOW_RESULTS) tests/faults/check_floorplan_faults.sh

early: place
	signoff run signoff/rma_engine.toml --early $(FLOW_RESULTS)/3_place.odb

# Hold repair after the tree can be left out (CTS_HOLD_REPAIR=0), for a
# quick pass to routing; setup is repaired in either case.
CTS_HOLD_REPAIR ?= 1

# The clock tree starts from the placed database of FLOW_VARIANT, or from a
# copy of another variant's when FLOW_FROM names one. The hold margin is
# given here because the floorplan's setup repair reads the same variable.
cts:
ifdef FLOW_FROM
	mkdir -p $(FLOW_RESULTS) $(FLOW_KEYS)
	cp $(FLOW_WORK)/results/asap7/rma_engine/$(FLOW_FROM)/3_place.odb $(FLOW_WORK)/results/asap7/rma_engine/$(FLOW_FROM)/3_place.sdc $(FLOW_RESULTS)/
	cp $(FLOW_WORK)/results/asap7/rma_engine/$(FLOW_FROM)/keys/place.key $(FLOW_KEYS)/
else
	$(MAKE) --no-print-directory place
endif
	$(STAGE) cts $(FLOW_KEYS) $(FLOW_RESULTS)/4_cts.odb place $(CTS_INPUTS) -- \
	  $(MAKE) --no-print-directory cts-run CTS_HOLD_REPAIR=$(CTS_HOLD_REPAIR)

cts-run:
	rm -f $(FLOW_RESULTS)/4_*
	$(ORFS) do-cts HOLD_SLACK_MARGIN=15 CTS_HOLD_REPAIR=$(CTS_HOLD_REPAIR)

# Repeat the repair after the tree from the saved balanced tree
cts-restart:
	test -f $(FLOW_RESULTS)/4_1_balanced.odb
	rm -f $(FLOW_RESULTS)/4_1_cts.odb $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc
	$(ORFS) run RUN_SCRIPT=$(abspath flow/cts_restart.tcl) RUN_LOG_NAME_STEM=4_1_cts_restart \
	  HOLD_SLACK_MARGIN=15 CTS_HOLD_REPAIR=$(CTS_HOLD_REPAIR)
	$(ORFS) do-4_cts
	test -f $(FLOW_RESULTS)/4_cts.odb -a -f $(FLOW_RESULTS)/4_cts.sdc

grt:
	$(STAGE) grt $(FLOW_KEYS) $(FLOW_RESULTS)/5_1_grt.odb cts $(GRT_INPUTS) -- \
	  $(MAKE) --no-print-directory grt-run

grt-run:
	rm -f $(FLOW_RESULTS)/5_1_grt.odb
	$(ORFS) do-5_1_grt

# Detailed routing runs on a thread count of its own, fixed so that a run
# repeats exactly; it needs about 40 GB (run 010, 14 threads). 12 threads
# leave three cores to a flow stage of another variant beside it.
ROUTE_CORES = 12
route: grt
	$(STAGE) route $(FLOW_KEYS) $(FLOW_RESULTS)/5_route.odb grt $(ROUTE_INPUTS) -- \
	  $(MAKE) --no-print-directory route-run FLOW_CORES=$(ROUTE_CORES)

route-run:
	rm -f $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Detailed routing in rounds
# A whole detailed route of this block takes longer than a working session
# (run 011: 83 minutes for the first round, about two hours for the
# second), so it can be run DRT_ROUNDS rounds at a time. route-rounds
# starts from global routing, or from the saved route when there is one,
# and writes 5_2_route.odb without a stage key. route-finish then runs
# filler and the route views, and takes the route into the keys as built
# from the present inputs.
DRT_ROUNDS ?= 1
.PHONY: route-rounds route-rounds-run route-finish
route-rounds:
	test -s $(FLOW_KEYS)/grt.key
	$(MAKE) --no-print-directory route-rounds-run FLOW_CORES=$(ROUTE_CORES)

route-rounds-run:
	if [ -f $(FLOW_RESULTS)/5_2_route.odb ]; then \
	  cp $(FLOW_RESULTS)/5_2_route.odb $(FLOW_RESULTS)/5_2_route_before.odb; \
	  $(ORFS) run RUN_SCRIPT=$(abspath flow/drt_continue.tcl) RUN_LOG_NAME_STEM=5_2_route_continue \
	    DETAILED_ROUTE_END_ITERATION=$$(( $(DRT_ROUNDS) - 1 )); \
	else \
	  $(ORFS) do-5_2_route DETAILED_ROUTE_END_ITERATION=$$(( $(DRT_ROUNDS) - 1 )); \
	fi
	test -f $(FLOW_RESULTS)/5_2_route.odb

route-finish:
	test -f $(FLOW_RESULTS)/5_2_route.odb
	$(MAKE) --no-print-directory FLOW_CORES=$(ROUTE_CORES) route-finish-run
	STAGE_ADOPT=1 $(STAGE) route $(FLOW_KEYS) $(FLOW_RESULTS)/5_route.odb grt $(ROUTE_INPUTS) -- \
	  $(MAKE) --no-print-directory route-run FLOW_CORES=$(ROUTE_CORES)

.PHONY: route-finish-run
route-finish-run:
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# The fake register file has no layout, so the GDS merge may leave it empty.
final: route
	$(STAGE) final $(FLOW_KEYS) $(FLOW_RESULTS)/6_final.gds route $(FINAL_INPUTS) -- \
	  $(MAKE) --no-print-directory final-run

final-run:
	rm -f $(FLOW_RESULTS)/6_*
	$(ORFS) do-finish
	$(ORFS) do-gds GDS_ALLOW_EMPTY='fake.*'

# Hold ECO on a routed block (flow/eco.tcl)
# make eco FLOW_VARIANT=NEW ECO_FROM=OLD starts from OLD's final database
# and writes NEW's final database and GDS. NEW takes OLD's keys, so that
# the ECO runs again only when OLD's final views or the ECO's inputs
# change.
ECO_HOLD_MARGIN ?= 5
# 0 on a block whose supply stacks an earlier ECO has widened
ECO_PDN_VIAS ?= 1
ECO_SETTINGS = ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_PDN_VIAS=$(ECO_PDN_VIAS)
ECO_INPUTS = flow/eco.tcl flow/hold_cells.tcl flow/eco_refs.tcl flow/eco_route.tcl flow/pdn_vias.tcl constraints/flow.sdc flow/route.mk flow/drt.mk flow/final_report_pre.tcl flow/supply_pins.tcl
ECO_SOURCE = $(FLOW_WORK)/results/asap7/rma_engine/$(ECO_FROM)
.PHONY: eco eco-run
eco:
	test -n "$(ECO_FROM)" -a -s $(ECO_SOURCE)/keys/final.key
	mkdir -p $(FLOW_RESULTS) $(FLOW_KEYS)
	for key in synth floorplan place cts grt route final; do cp $(ECO_SOURCE)/keys/$$key.key $(FLOW_KEYS)/; done
	$(STAGE) eco $(FLOW_KEYS) $(FLOW_RESULTS)/6_final.gds final $(ECO_INPUTS) -- \
	  $(MAKE) --no-print-directory eco-run $(ECO_SETTINGS)

eco-run:
	rm -f $(FLOW_RESULTS)/6_*
	cp $(ECO_SOURCE)/1_2_yosys.v $(ECO_SOURCE)/1_2_yosys.sdc $(FLOW_RESULTS)/
	cp $(ECO_SOURCE)/6_final.odb $(FLOW_RESULTS)/6_eco_start.odb
	cp $(ECO_SOURCE)/6_final.spef $(FLOW_RESULTS)/6_eco_start.spef
	cp $(ECO_SOURCE)/6_final.sdc $(FLOW_RESULTS)/6_eco_start.sdc
	cp $(ECO_SOURCE)/6_final.sdc $(FLOW_RESULTS)/6_final.sdc
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_refs.tcl) RUN_LOG_NAME_STEM=6_eco_refs
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=6_eco $(ECO_SETTINGS)
	test -f $(FLOW_RESULTS)/6_eco_placed.odb
	$(MAKE) --no-print-directory eco-route-run

# The ECO's detailed route, fill, final report and GDS, from its placed
# database (also to restart them alone: make eco-route-run FLOW_VARIANT=NEW)
.PHONY: eco-route-run
eco-route-run:
	test -f $(FLOW_RESULTS)/6_eco_placed.odb -a -f $(FLOW_RESULTS)/6_eco_start.sdc
	rm -f $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_fill.sdc
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=6_eco_route
	test -f $(FLOW_RESULTS)/6_1_fill.odb -a -f $(FLOW_RESULTS)/6_1_fill.sdc
	$(ORFS) do-6_report
	$(ORFS) do-gds GDS_ALLOW_EMPTY='fake.*'

# A GDS of the placed block
# make placed-gds FLOW_VARIANT=X writes the variant X-placed, whose
# 6_final.gds holds the cells, macros and power grid of X's placed
# database and no signal wires, so that the kit's deck can judge the grid
# (signoff run ... --only drc -D variant=X-placed) before routing.
.PHONY: placed-gds placed-gds-run
placed-gds:
	test -f $(FLOW_RESULTS)/3_place.odb
	$(MAKE) --no-print-directory placed-gds-run PLACED_FROM=$(FLOW_RESULTS) FLOW_VARIANT=$(FLOW_VARIANT)-placed

placed-gds-run:
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	cp $(PLACED_FROM)/3_place.odb $(PLACED_FROM)/3_place.sdc $(FLOW_RESULTS)/
	echo 'read_db $(FLOW_RESULTS)/3_place.odb; write_def $(FLOW_RESULTS)/6_final.def' | \
	  openroad -exit -no_init -log $(FLOW_LOGS)/placed_def.log
	test -f $(FLOW_RESULTS)/6_final.def
	$(ORFS) do-gds GDS_ALLOW_EMPTY='fake.*'
	test -f $(FLOW_RESULTS)/6_final.gds
