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

# SIMULATION
# The bench as signoff builds it, with our own cell and macro models, and every run of design.json.
SIM_WORK = build/sim
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")
BENCH_MODELS = tb/ICGx1_ASAP7_75t_L.sv tb/fakeram_256x64.sv tb/fakeram7_256x32.sv

.PHONY: sim sim-build xprop cases model-check

sim-build: $(SIM_WORK)/obj/hae_tb

$(SIM_WORK)/obj/hae_tb: $(RTL_FILES) $(BENCH_MODELS) tb/hae_tb.sv design.json
	mkdir -p $(SIM_WORK)/obj
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  --top-module hae_tb -Mdir $(SIM_WORK)/obj -o hae_tb $(BENCH_MODELS) $(RTL_FILES) tb/hae_tb.sv

# Each run must end on BENCH PASS; a run that ends otherwise fails the target after all runs.
sim: sim-build
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(SIM_WORK)/obj/hae_tb +test=$$run +period_ns=1 > $(SIM_WORK)/$$run.log 2>&1; \
	  last=$$(grep -v '^- ' $(SIM_WORK)/$$run.log | tail -n 1); echo "$$run: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; [ $$failed -eq 0 ]

# Four-state reset check in Icarus: no control output is unknown after the resets.
XPROP_WORK ?= build/xprop
XPROP_RTL ?= $(RTL_FILES)

xprop:
	mkdir -p $(XPROP_WORK)
	iverilog -g2012 -o $(XPROP_WORK)/hae_xprop.vvp -s hae_xprop_tb $(XPROP_RTL) $(BENCH_MODELS) tests/xprop/hae_xprop_tb.sv
	vvp -n $(XPROP_WORK)/hae_xprop.vvp > $(XPROP_WORK)/hae_xprop.log
	grep "^XPROP" $(XPROP_WORK)/hae_xprop.log | tail -n 3
	grep -qx "XPROP PASS" $(XPROP_WORK)/hae_xprop.log

cases:
	python3 model/make_cases.py

model-check:
	python3 model/test_model.py
