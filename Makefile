FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff

# FLOW
# OpenROAD-flow-scripts runs on flow/config.mk from its own folder and writes under FLOW_WORK.
FLOW_WORK ?= $(CURDIR)/build/flow
NUM_CORES ?= 8
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/hae/base

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line. DFFHQx4 has no scan
# twin, and synthesis maps to LVT alone so that SLVT is left to timing repair.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place ci-flow check-floorplan check-constraints

synth:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE) *_ASAP7_75t_SL" synth

floorplan: synth
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" floorplan

place: floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" place

# CI FLOW
# Through global placement, then our own checks of the placed design and signoff's early run.
CI_ODB = $(FLOW_RESULTS)/3_3_place_gp.odb

ci-flow: floorplan
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" $(CI_ODB)
	$(MAKE) check-constraints check-floorplan CHECK_ODB=$(CI_ODB)
	$(SIGNOFF) run signoff/hae.toml --early $(CI_ODB)

# CHECKS
# Our own checks of a placed database (the detailed placement unless CHECK_ODB names another).
CHECK_ODB ?= $(FLOW_RESULTS)/3_place.odb
CHECK_RUN = $(ORFS) CHECK_ODB=$(CHECK_ODB) CHECK_FLOORPLAN=$(FLOW_RESULTS)/2_floorplan.odb \
	CHECK_CHAINS=$(FLOW_RESULTS)/scan_chains.txt run RUN_SCRIPT

check-floorplan:
	$(CHECK_RUN)=$(CURDIR)/scripts/check_floorplan.tcl

check-constraints:
	$(CHECK_RUN)=$(CURDIR)/scripts/check_constraints.tcl
