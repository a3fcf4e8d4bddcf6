# Physical target checks

CHECK_RESULTS = build/flow/results/asap7/rma_engine/$(or $(FLOW_VARIANT),base)
CHECK_DB ?= $(CHECK_RESULTS)/6_final.odb
CHECK_FLOORPLAN_DB ?= $(CHECK_RESULTS)/2_floorplan.odb
CHECK_PLACED_DB ?= $(CHECK_RESULTS)/3_place.odb
CHECK_SPEF ?=
CHECK_THREADS ?= 4
CHECK_OUT ?= build/checks
CHECK_ENV = CHECK_DB=$(CHECK_DB) CHECK_FLOORPLAN_DB=$(CHECK_FLOORPLAN_DB) CHECK_SPEF=$(CHECK_SPEF) \
  CHECK_THREADS=$(CHECK_THREADS) CHECK_OUT=$(CHECK_OUT)

.PHONY: check-physical check-physical-faults

# SLVT share, clock tree, hold by class and outline, every corner and mode
check-physical:
	$(CHECK_ENV) scripts/check_physical.sh

# Damaged copies of the databases, which every check must fail
check-physical-faults:
	$(CHECK_ENV) CHECK_PLACED_DB=$(CHECK_PLACED_DB) tests/checks/check_physical_faults.sh

# Every power and ground pin of the final database is on a supply net
# (SUPPLY_DB names another database)
SUPPLY_DB ?= $(CHECK_DB)
.PHONY: check-supply
check-supply:
	SUPPLY_DB=$(SUPPLY_DB) openroad -exit -no_init scripts/check_supply_pins.tcl
