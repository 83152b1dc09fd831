FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
# A Python with the klayout module, for the layout picture
PYTHON_EXE ?= python3

# FLOW
# OpenROAD-flow-scripts runs on flow/config.mk from its own folder and writes under FLOW_WORK.
FLOW_WORK ?= $(CURDIR)/build/flow
# The flow's results repeat exactly only at one thread count, so it is fixed here.
NUM_CORES = 8
FLOW_RESULTS = $(FLOW_WORK)/results/asap7/hae/base
FINAL_RESULTS = $(FLOW_RESULTS)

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

# BACK END
# Clock tree with timing repair, global and detailed routing, fill, the final database and GDS. The
# settings and hooks are in flow/backend.mk.
.PHONY: cts route final rerun-cts rerun-grt rerun-route rerun-final clock-report

# Hold repair in the shift mode's view follows the tree in a session of its own
# (flow/shift_hold.tcl). It writes 4_cts.odb, from which global route starts.
SHIFT_HOLD_DONE = $(FLOW_RESULTS)/4_2_shift_hold.done

cts: place
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" cts
	$(MAKE) --no-print-directory $(SHIFT_HOLD_DONE)

$(SHIFT_HOLD_DONE): $(FLOW_RESULTS)/4_1_cts.odb constraints/shift.sdc flow/shift_hold.tcl
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" RUN_LOG_NAME_STEM=4_2_shift_hold run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl
	touch $@

route: cts
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" route

final: route
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" finish

# One stage again from the saved database of the stage before it, after a change to its own
# settings. The flow's file dependencies do not see the hooks.
rerun-cts:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-cts
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" RUN_LOG_NAME_STEM=4_2_shift_hold run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl
	touch $(SHIFT_HOLD_DONE)

rerun-grt:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-5_1_grt

rerun-route:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-route

rerun-final:
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-finish do-gds

# TIMING ECO
# On the routed database, an output short of setup at SS gets SLVT buffers in its hold chain while its hold
# at FF keeps its margin (flow/eco_output_vt.tcl, margins in flow/backend.mk); the GDS is then streamed
# again. No wire moves. With nothing short it changes nothing.
.PHONY: eco

eco: final
	$(ORFS) RUN_LOG_NAME_STEM=eco_output_vt run RUN_SCRIPT=$(CURDIR)/flow/eco_output_vt.tcl
	$(ORFS) DONT_USE_CELLS="$(DONT_USE)" do-gds

# The routed database after the timing ECO, built once
LAYOUT_DONE = $(FLOW_RESULTS)/layout.done

.PHONY: layout

layout:
	@if [ ! -f $(LAYOUT_DONE) ]; then $(MAKE) --no-print-directory eco && touch $(LAYOUT_DONE); fi

# Insertion delay and skew at every flop and macro clock pin, one corner a session, on the routed
# database with signoff's parasitics (CLOCK_SPEF) or else the flow's own. Every corner runs, and the
# target fails if any missed.
CLOCK_ODB ?= $(FINAL_RESULTS)/6_final.odb
CLOCK_SPEF ?=

clock-report:
	@failed=0; for corner in slow typical fast; do \
	  $(ORFS) CLOCK_ODB=$(CLOCK_ODB) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner \
	    RUN_LOG_NAME_STEM=clock_report_$$corner run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	    || failed=$$((failed + 1)); \
	done; [ $$failed -eq 0 ]

# SIMULATION
# The bench as signoff builds it, with our own cell and macro models, and every run of design.json.
SIM_WORK = build/sim
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(a.split('=')[1] for a in json.load(open('design.json'))['bench']['plusargs']))")
# The macro models' package comes first.
BENCH_MODELS = tb/hae_macro_check.sv tb/ICGx1_ASAP7_75t_L.sv tb/fakeram_256x64.sv tb/fakeram7_256x32.sv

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
XPROP_MODELS ?= $(BENCH_MODELS)

xprop:
	mkdir -p $(XPROP_WORK)
	iverilog -g2012 -o $(XPROP_WORK)/hae_xprop.vvp -s hae_xprop_tb $(XPROP_RTL) $(XPROP_MODELS) tests/xprop/hae_xprop_tb.sv
	vvp -n $(XPROP_WORK)/hae_xprop.vvp > $(XPROP_WORK)/hae_xprop.log
	grep "^XPROP" $(XPROP_WORK)/hae_xprop.log | tail -n 3
	grep -qx "XPROP PASS" $(XPROP_WORK)/hae_xprop.log

cases:
	python3 model/make_cases.py

model-check:
	python3 model/test_model.py

# LANE COUNTS
# The bench at four and eight lanes on the cases that the model writes for each, and the second draw's
# survivors that only those lane counts reach
LANES_WORK = build/lanes

.PHONY: bench-lanes lane-mutants

bench-lanes:
	@failed=0; for lanes in 4 8; do \
	  sh tests/lanes/run_lanes.sh $$lanes $(LANES_WORK)/$$lanes || failed=$$((failed + 1)); \
	done; [ $$failed -eq 0 ]

lane-mutants:
	sh tests/lanes/lane_mutants.sh $(LANES_WORK)/mutants

# CONTINUOUS INTEGRATION
# The README's test command. Each step runs even when an earlier one failed, and the last line counts them.
CI_STEPS = ci-function ci-model ci-xprop ci-lanes ci-flow

.PHONY: ci ci-function ci-model ci-xprop ci-lanes

ci-function:
	$(SIGNOFF) run signoff/hae.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j 8

ci-model: model-check

ci-xprop: signoff-xprop

ci-lanes: bench-lanes

ci:
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "CI $$step: pass"; \
	  else failed=$$((failed + 1)); echo "CI $$step: FAIL"; fi; \
	done; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# REPORTS
report-timing:
	$(CHECK_RUN)=$(CURDIR)/scripts/report_timing.tcl

IMAGE_ODB ?= $(FLOW_RESULTS)/3_place.odb
IMAGE_PNG ?= runs/placement.png

layout-image:
	IMAGE_ODB=$(IMAGE_ODB) IMAGE_PNG=$(IMAGE_PNG) QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui scripts/layout_image.tcl
	convert $(IMAGE_PNG) -resize 600x -colors 16 $(IMAGE_PNG)

# The routed layout's M2 to M7 from the GDS, for the README
GDS_IMAGE_IN ?= $(FINAL_RESULTS)/6_final.gds
GDS_IMAGE_PNG ?= runs/routed.png

gds-image:
	$(PYTHON_EXE) scripts/gds_image.py $(GDS_IMAGE_IN) $(GDS_IMAGE_PNG).full.png
	convert $(GDS_IMAGE_PNG).full.png -resize 600x -colors 32 $(GDS_IMAGE_PNG)
	rm $(GDS_IMAGE_PNG).full.png

report-targets:
	$(CHECK_RUN)=$(CURDIR)/scripts/report_targets.tcl

# SPARE CELLS
# The spares of a database (the flow's final one unless SPARE_ODB names another): a listing by type, region
# and group with the nearest group to each macro's chip enable, their checks, and a picture of their places.
SPARE_ODB ?= $(FLOW_RESULTS)/6_final.odb
SPARE_WORK ?= build/spares
SPARE_PNG ?= runs/spares.png

.PHONY: check-spares

check-spares:
	mkdir -p $(SPARE_WORK)
	$(ORFS) SPARE_ODB=$(abspath $(SPARE_ODB)) SPARE_LISTING=$(abspath $(SPARE_WORK))/listing.txt \
	  SPARE_PNG=$(abspath $(SPARE_PNG)) RUN_LOG_NAME_STEM=check_spares run RUN_SCRIPT=$(CURDIR)/scripts/check_spares.tcl

# Windows of the die that signoff's drc draws covered, over the --out folders of the draws in DRC_OUTS. With
# DRC_FOCUS, a list of windows, the cover of those windows is counted apart.
DRC_OUTS ?= build/signoff/hae
DRC_FOCUS ?=
drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py $(if $(DRC_FOCUS),--focus $(DRC_FOCUS)) 208.764 132.840 $(DRC_OUTS)

# Cells and area by unit, for the plan's size table. The flow's synthesis runs with the units cut out again
# before mapping (scripts/size_by_unit.tcl), next to a flat mapping of the same netlist.
SIZE_WORK ?= build/size
SIZE_RESULTS = $(abspath $(SIZE_WORK))/results/asap7/hae/base
SIZE_REPORTS = $(abspath $(SIZE_WORK))/reports/asap7/hae/base

.PHONY: size-by-unit

size-by-unit:
	rm -f $(SIZE_RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(abspath $(SIZE_WORK)) NUM_CORES=2 DONT_USE_CELLS="$(DONT_USE) *_ASAP7_75t_SL" \
	  SYNTH_SCRIPT=$(CURDIR)/scripts/size_by_unit.tcl $(SIZE_RESULTS)/1_2_yosys.v
	python3 scripts/size_by_unit.py table $(SIZE_REPORTS)/size_flat_stat.json $(SIZE_REPORTS)/size_unit_stat.json \
	  $(SIZE_RESULTS)/size/units_map.json > $(SIZE_WORK)/size_by_unit.rst
	cat $(SIZE_WORK)/size_by_unit.rst

# HAND-OFF VIEWS
# GDS, LEF abstract, Liberty models of each mode at each corner, the routed netlists, sign-off's SPEF, the SDC
# of each mode and the clock report, written afresh from the final database and sign-off's extraction. The LEF,
# the clock report and the Liberty models are then checked, and a failed check fails the hand-off. Any variable here can be set on make's
# command line, FINAL_RESULTS too.
HANDOFF_DIR ?= build/handoff
SIGNOFF_PARASITICS ?= $(SIGNOFF_OUT)/parasitics
HANDOFF_THREADS ?= 1
HANDOFF_ODB = $(abspath $(FINAL_RESULTS))/6_final.odb
HANDOFF_RUN = $(ORFS) NUM_CORES=$(HANDOFF_THREADS) HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) HANDOFF_ODB=$(HANDOFF_ODB) \
	HANDOFF_PARASITICS=$(abspath $(SIGNOFF_PARASITICS))

# The clock report reads sign-off's parasitics of each corner unless CLOCK_SPEF names one file for all.
HANDOFF_CORNERS = slow:SS typical:TT fast:FF
HANDOFF_CLOCK_SPEF = $(if $(CLOCK_SPEF),$(abspath $(CLOCK_SPEF)),$(abspath $(SIGNOFF_PARASITICS))/$$code.spef)

# The clock report check tells registers and macros from the cells' Liberty, one corner being enough.
NLDM_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LIBERTY = $(wildcard $(NLDM_DIR)/asap7sc7p5t_*_LVT_TT_nldm_2*.lib*) \
	$(wildcard $(NLDM_DIR)/asap7sc7p5t_*_SLVT_TT_nldm_2*.lib*) $(NLDM_DIR)/fakeram_256x64.lib $(NLDM_DIR)/fakeram7_256x32.lib

.PHONY: handoff handoff-layout handoff-sdc handoff-clocks handoff-liberty check-lef check-clock-report check-liberty

handoff: handoff-layout handoff-sdc handoff-clocks check-lef check-clock-report
	$(MAKE) --no-print-directory handoff-liberty
	$(MAKE) --no-print-directory check-liberty
	cp $(FINAL_RESULTS)/6_final.gds $(HANDOFF_DIR)/hae.gds
	for corner in SS TT FF; do cp $(SIGNOFF_PARASITICS)/$$corner.spef $(HANDOFF_DIR)/hae_$$corner.spef || exit 1; done

handoff-layout:
	mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_RUN) RUN_LOG_NAME_STEM=handoff_layout run RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl

handoff-sdc:
	mkdir -p $(HANDOFF_DIR)
	for mode in func shift; do \
	  $(HANDOFF_RUN) HANDOFF_MODE=$$mode RUN_LOG_NAME_STEM=handoff_sdc_$$mode run \
	    RUN_SCRIPT=$(CURDIR)/scripts/handoff_views.tcl || exit 1; \
	done

# Every corner runs, and the target fails if any missed.
handoff-clocks:
	mkdir -p $(HANDOFF_DIR)
	rm -f $(HANDOFF_DIR)/clock_report.txt
	failed=0; for pair in $(HANDOFF_CORNERS); do corner=$${pair%:*}; code=$${pair#*:}; \
	  $(HANDOFF_RUN) CLOCK_ODB=$(HANDOFF_ODB) CLOCK_SPEF=$(HANDOFF_CLOCK_SPEF) CLOCK_CORNER=$$corner \
	    CLOCK_SUMMARY=$(abspath $(HANDOFF_DIR))/clock_report.txt CLOCK_PINS=$(abspath $(HANDOFF_DIR))/clock_pins_$$code.txt \
	    RUN_LOG_NAME_STEM=handoff_clock_$$code run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl \
	    || failed=$$((failed + 1)); \
	done; [ $$failed -eq 0 ]

# Liberty models for each mode and corner, an early and a late one (hae_func_SS_early.lib,
# hae_func_SS_late.lib and so on), measured on the routed database with sign-off's parasitics ({corner} in
# LIBERTY_SPEF stands for SS, TT or FF) at every point of their tables. Each is measured in an openroad
# session of its own, since with several corners loaded the fast view takes the slow delays, and written in
# an sta session. The corners run side by side, so at most three sessions run at once. check-liberty times
# every port of each pair of models against the block at the SDC's driver and at three table points.
LIBERTY_WORK ?= build/liberty
LIBERTY_SPEF ?= $(SIGNOFF_PARASITICS)/{corner}.spef
LIBERTY_MODES = func shift
LIBERTY_CORNERS = SS TT FF
LIBERTY_ENV = HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) LIBERTY_WORK=$(abspath $(LIBERTY_WORK)) LIBERTY_ODB=$(abspath $(FINAL_RESULTS))/6_final.odb \
	LIBERTY_SPEF=$(abspath $(LIBERTY_SPEF)) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 HAE_ROOT=$(CURDIR)

handoff-liberty:
	@mkdir -p $(HANDOFF_DIR) $(LIBERTY_WORK)
	@jobs=""; for corner in $(LIBERTY_CORNERS); do \
	  ( for mode in $(LIBERTY_MODES); do \
	      log=$(LIBERTY_WORK)/handoff_$${mode}_$$corner.log; \
	      export $(LIBERTY_ENV) LIBERTY_MODE=$$mode LIBERTY_CORNER=$$corner; \
	      LIBERTY_STEP=block openroad -no_init -no_splash -threads 1 -exit scripts/handoff_corner.tcl > $$log 2>&1 && \
	      LIBERTY_STEP=model sta -no_init -no_splash -threads 1 -exit scripts/handoff_corner.tcl >> $$log 2>&1 && \
	      tail -n 1 $$log || { echo "handoff-liberty: $$mode $$corner failed, see $$log"; exit 1; }; \
	    done ) & jobs="$$jobs $$!"; \
	done; failed=0; for job in $$jobs; do wait $$job || failed=1; done; [ $$failed -eq 0 ]

.PHONY: check-liberty

check-liberty:
	@$(LIBERTY_ENV) LIBERTY_MODES="$(LIBERTY_MODES)" LIBERTY_CORNERS="$(LIBERTY_CORNERS)" sh scripts/check_liberty.sh

check-lef: handoff-layout
	python3 scripts/check_lef.py $(HANDOFF_DIR)/hae.lef $(FINAL_RESULTS)/6_final.def

check-clock-report: handoff-layout handoff-clocks
	python3 scripts/check_clock_report.py $(HANDOFF_DIR)/hae.v $(HANDOFF_DIR)/clock_pins_SS.txt \
	  $(HANDOFF_DIR)/clock_pins_TT.txt $(HANDOFF_DIR)/clock_pins_FF.txt $(CHECK_LIBERTY)

# What changed in the views since an earlier release, OLD_RELEASE, whose views OLD_HANDOFF holds (make handoff in a
# build of that release's commit). The LEF must be the same and every
# clock pin kept; Liberty arcs and clock arrivals that moved are listed in CHANGES. Old models that keep both
# sides in one file (as written for releases 1.0 and 1.1 by then) are split by their sdf_cond tags, and a table
# of another shape is compared at the SDC's driver, COMPARE_DRIVER.
OLD_RELEASE ?= 1.2
OLD_HANDOFF ?= build/handoff-$(OLD_RELEASE)
CHANGES = $(HANDOFF_DIR)/changes_from_release_$(OLD_RELEASE).txt
COMPARE_DRIVER = --driver-transition 10 --driver-load 10

.PHONY: compare-views

compare-views:
	@test -f "$(OLD_HANDOFF)/hae.lef" || { echo "compare-views: no release $(OLD_RELEASE) views in $(OLD_HANDOFF)"; exit 1; }
	@failed=0; \
	{ echo "hae.lef"; python3 scripts/compare_lef.py $(OLD_HANDOFF)/hae.lef $(HANDOFF_DIR)/hae.lef || failed=1; \
	  for mode in $(LIBERTY_MODES); do for corner in $(LIBERTY_CORNERS); do for side in late early; do \
	    model=hae_$${mode}_$${corner}_$$side.lib; old=$(OLD_HANDOFF)/$$model; options=""; \
	    if [ ! -f $$old ] && [ -f $(OLD_HANDOFF)/hae_$${mode}_$$corner.lib ]; then \
	      old=$(OLD_HANDOFF)/hae_$${mode}_$$corner.lib; options="--side $$side"; fi; \
	    echo; echo "$$model (old: $$(basename $$old))"; \
	    python3 scripts/compare_liberty.py $$options $(COMPARE_DRIVER) $$old $(HANDOFF_DIR)/$$model || failed=1; \
	  done; done; done; \
	  for corner in SS TT FF; do echo; echo "clock_pins_$$corner.txt"; \
	    python3 scripts/compare_clock_pins.py $(OLD_HANDOFF)/clock_pins_$$corner.txt $(HANDOFF_DIR)/clock_pins_$$corner.txt \
	      || failed=1; \
	  done; } > $(CHANGES); \
	grep -E '^(LEF|LIBERTY|CLOCK PINS) ' $(CHANGES); [ $$failed -eq 0 ]

# GATE MUTANTS
# Hand-made mutants of the macro selects' scan-shift gate (tests/gate_mutants.sh), each run through every bench
# run in a full copy of the project
GATE_MUTANTS = build/gate_mutants

.PHONY: gate-mutants

gate-mutants:
	rm -rf $(GATE_MUTANTS)/source && mkdir -p $(GATE_MUTANTS)/source/scripts
	cp -r rtl tb tests design.json Makefile $(GATE_MUTANTS)/source/
	cp scripts/scan_flush.sh $(GATE_MUTANTS)/source/scripts/
	sh tests/gate_mutants.sh $(GATE_MUTANTS)/source $(GATE_MUTANTS)

# Worst setup and hold at the macros' chip enables, the paths that the ECO touches, and over the whole block, in
# each mode at SS and FF, a session each, on FINAL_RESULTS with the parasitics in TOUCHED_SPEF ({corner} stands
# for SS or FF). Any enable below TOUCHED_HOLD_GOAL of hold or below 0 of setup, or any pin of the block over the
# libraries' slew or load limits, fails the target.
TOUCHED_SPEF ?= $(SIGNOFF_PARASITICS)/{corner}.spef
TOUCHED_WORK ?= build/touched/final
TOUCHED_HOLD_GOAL ?= 15
TOUCHED_PINS ?= ce_in

.PHONY: touched-paths

touched-paths:
	@mkdir -p $(TOUCHED_WORK)
	@jobs=""; for mode in func shift; do for corner in SS FF; do \
	  TOUCHED_MODE=$$mode TOUCHED_CORNER=$$corner TOUCHED_WORK=$(abspath $(TOUCHED_WORK)) TOUCHED_HOLD_GOAL=$(TOUCHED_HOLD_GOAL) \
	    TOUCHED_PINS="$(TOUCHED_PINS)" \
	    HAE_ROOT=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LIBERTY_ODB=$(abspath $(FINAL_ODB)) \
	    LIBERTY_SPEF=$(abspath $(TOUCHED_SPEF)) openroad -no_init -no_splash -threads 1 -exit scripts/touched_paths.tcl \
	    > $(TOUCHED_WORK)/$${mode}_$$corner.log 2>&1 & jobs="$$jobs $$!"; \
	done; done; failed=0; for job in $$jobs; do wait $$job || failed=1; done; \
	grep -h "^TOUCHED SUMMARY\|^TOUCHED FAIL" $(TOUCHED_WORK)/*.log; \
	[ $$(grep -h "^TOUCHED SUMMARY" $(TOUCHED_WORK)/*.log | wc -l) -eq 4 ] && [ $$failed -eq 0 ]

# Each output's slack in the chains' view on the legalized placement and in the timing ECO's view of the routed
# database, against sign-off's extraction (setup at SS, hold at FF), for the chains' aims in the plan
OUTPUT_WORK ?= build/output_offsets
OUTPUT_SPEF ?= $(SIGNOFF_PARASITICS)/{corner}.spef

.PHONY: output-offsets

output-offsets:
	@mkdir -p $(OUTPUT_WORK)
	@jobs=""; for corner in SS FF; do \
	  OUTPUT_MODE=func OUTPUT_CORNER=$$corner OUTPUT_WORK=$(abspath $(OUTPUT_WORK)) HAE_ROOT=$(CURDIR) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 LIBERTY_ODB=$(abspath $(FINAL_ODB)) LIBERTY_SPEF=$(abspath $(OUTPUT_SPEF)) \
	    openroad -no_init -no_splash -threads 1 -exit scripts/output_slacks.tcl > $(OUTPUT_WORK)/func_$$corner.log 2>&1 \
	    & jobs="$$jobs $$!"; \
	done; failed=0; for job in $$jobs; do wait $$job || failed=1; done; [ $$failed -eq 0 ]
	python3 scripts/output_offsets.py $(FLOW_WORK)/logs/asap7/hae/base/4_1_cts.log \
	  $(FLOW_WORK)/logs/asap7/hae/base/eco_output_vt.log $(OUTPUT_WORK)/func_SS.txt $(OUTPUT_WORK)/func_FF.txt \
	  | tee $(OUTPUT_WORK)/offsets.txt

# Shift power at TT: the scan flush's shift and capture sequence simulated on the final netlist, its activity read
# with sign-off's TT extraction in the shift mode (scripts/shift_power.sh)
SHIFT_POWER_WORK ?= build/shift_power
SHIFT_POWER_SPEF ?= $(SIGNOFF_PARASITICS)/TT.spef

.PHONY: shift-power

shift-power:
	SHIFT_POWER_WORK=$(SHIFT_POWER_WORK) sh scripts/shift_power.sh $(FINAL_ODB) \
	  $(FINAL_RESULTS)/6_final.v $(FINAL_RESULTS)/scan_chains.txt $(SHIFT_POWER_SPEF)

# SIGN-OFF
# Everything from a clean checkout to the final GDS, then the sign-off command and our own scripts for what it
# doesn't judge. Each step runs even when an earlier one failed, and the last line counts them.
FINAL_ODB = $(FINAL_RESULTS)/6_final.odb
SIGNOFF_STEPS = signoff-command signoff-scan signoff-xprop signoff-clocks signoff-targets signoff-floorplan \
	signoff-spares
SIGNOFF_CONFIG = signoff/hae.toml
SIGNOFF_OUT = build/signoff/hae

.PHONY: signoff signoff-command signoff-scan signoff-xprop signoff-clocks signoff-targets signoff-floorplan \
	signoff-spares

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the figures.
SIGNOFF_ARGS ?=

signoff-command:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(NUM_CORES) $(SIGNOFF_ARGS)

signoff-scan:
	SCAN_WORK=$(CURDIR)/build/scan sh scripts/scan_flush.sh $(abspath $(FINAL_ODB)) \
	  $(abspath $(FINAL_RESULTS))/scan_chains.txt

signoff-xprop: xprop

# With the flow's extraction of the same layout; the hand-off's clock report reads sign-off's.
signoff-clocks:
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF=$(abspath $(FINAL_RESULTS))/6_final.spef

signoff-targets:
	$(MAKE) --no-print-directory report-targets CHECK_ODB=$(FINAL_ODB)

signoff-floorplan:
	$(MAKE) --no-print-directory check-floorplan CHECK_ODB=$(FINAL_ODB)

# The picture goes to the build folder here; make check-spares draws the committed one.
signoff-spares:
	$(MAKE) --no-print-directory check-spares SPARE_ODB=$(FINAL_ODB) SPARE_PNG=$(CURDIR)/build/spares/spares.png

signoff: layout
	@passed=0; failed=0; for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "SIGNOFF STEP $$step: pass"; \
	  else failed=$$((failed + 1)); echo "SIGNOFF STEP $$step: FAIL"; fi; \
	done; echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]
