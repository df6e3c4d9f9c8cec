# SETTINGS
NUM_CORES ?= 4
FLOW_VARIANT ?= base
FLOW_HOME ?= /opt/orfs/flow

# The RTL list comes from design.json, without the behavioural macro models.
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.startswith("models/")))' 2>/dev/null || ls rtl/*.v)
RTL_INCLUDES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json")).get("inc") or []))' 2>/dev/null)

# FLOW
WORK_HOME = $(CURDIR)/build/flow
RESULTS = $(WORK_HOME)/results/asap7/cardinal_rrt/$(FLOW_VARIANT)

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin; flow/config.mk adds what synthesis alone avoids.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* SDFL* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(WORK_HOME) FLOW_VARIANT=$(FLOW_VARIANT) NUM_CORES=$(NUM_CORES) \
	VERILOG_FILES="$(abspath $(RTL_FILES))" VERILOG_INCLUDE_DIRS="$(abspath $(RTL_INCLUDES))" \
	DONT_USE_CELLS="$(DONT_USE)"

.PHONY: synth floorplan global-place place cts global-route route final eco

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

global-place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

place:
	$(ORFS) place
	$(MAKE) --no-print-directory place-report PLACED=$(RESULTS)/3_place.odb

cts:
	$(ORFS) cts
	$(MAKE) --no-print-directory clock-report

global-route:
	$(ORFS) $(RESULTS)/5_1_grt.odb

route:
	$(ORFS) route

# Fill, the final report and the GDS (6_final.odb, 6_final.gds).
final:
	$(ORFS) finish

# ECO
# Repairs what the extracted timing of the routed block still misses, on the
# routed database, and streams the result as the variant 'eco'. Sign-off reads
# that variant.
ECO_VARIANT = eco
ECO_RESULTS = $(WORK_HOME)/results/asap7/cardinal_rrt/$(ECO_VARIANT)
# The ECO's view of the routed block agrees with sign-off's within 0.2 ps when
# the port budgets are picked from extracted arrivals, so the margins cover
# only the nets that it routes again.
ECO_SETUP_MARGIN_PS = 5
ECO_HOLD_MARGIN_PS = 5
# 'swap' changes only threshold voltages and keeps every wire; 'reroute' also
# buffers, resizes and routes the touched nets again.
ECO_MODE ?= swap
# An endpoint that the ECO leaves under zero slack is named in its log and
# does not stop the rule, because sign-off judges the outputs. The
# ECO_LEFT_FAILING summary is printed again at the end.
ECO_LOG = $(WORK_HOME)/logs/asap7/cardinal_rrt/$(FLOW_VARIANT)/eco.log

eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(RESULTS)/6_final.gds flow/eco.tcl flow/eco_swap.tcl
	rm -rf $(ECO_RESULTS) $(WORK_HOME)/logs/asap7/cardinal_rrt/$(ECO_VARIANT) $(WORK_HOME)/reports/asap7/cardinal_rrt/$(ECO_VARIANT)
	$(ORFS) ECO_OUT=$(ECO_RESULTS) ECO_MODE=$(ECO_MODE) ECO_SETUP_MARGIN_PS=$(ECO_SETUP_MARGIN_PS) ECO_HOLD_MARGIN_PS=$(ECO_HOLD_MARGIN_PS) \
		run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=eco
	if [ $(ECO_MODE) = swap ]; then \
		DATABASE=$(RESULTS)/6_1_fill.odb SWAPS=$(ECO_RESULTS)/swaps.txt OUTPUT=$(ECO_RESULTS)/6_1_fill.odb \
			openroad -no_init -no_splash -exit -threads 1 flow/eco_swap.tcl && \
		cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc; \
	fi
	cp $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc $(ECO_RESULTS)/
	$(MAKE) --no-print-directory orfs-do-6_report orfs-do-gds FLOW_VARIANT=$(ECO_VARIANT)
	grep '^ECO_LEFT_FAILING' $(ECO_LOG) || true

# Any ORFS target, for a restart from one stage (make orfs-do-5_2_route).
orfs-%:
	$(ORFS) $*

# VIEWS
# The hand-off views for chip integration, from the signed-off variant's final
# database and its SPEF, in build/views. Each mode and corner is a session of
# its own, two at a time. The kit has one extraction rule set, so the SPEF of
# each corner is the same extraction.
VIEWS = $(CURDIR)/build/views
VIEWS_RESULTS = $(WORK_HOME)/results/asap7/cardinal_rrt/$(SIGNOFF_VARIANT)
VIEWS_DB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_SPEF ?= $(VIEWS_RESULTS)/6_final.spef
VIEWS_GDS ?= $(VIEWS_RESULTS)/6_final.gds
VIEW_SESSIONS = func_ss func_ff shift_ss shift_ff
VIEW_FILES = cardinal_rrt.gds cardinal_rrt.lef cardinal_rrt.v cardinal_rrt_ss.spef cardinal_rrt_ff.spef \
	cardinal_rrt_func.sdc cardinal_rrt_shift.sdc $(foreach session,$(VIEW_SESSIONS),cardinal_rrt_$(session).lib)
PYTHON_EXE ?= python3

.PHONY: views views-check views-check-spoiled
views:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)
	cp $(VIEWS_GDS) $(VIEWS)/cardinal_rrt.gds
	cp $(VIEWS_SPEF) $(VIEWS)/cardinal_rrt_ss.spef
	cp $(VIEWS_SPEF) $(VIEWS)/cardinal_rrt_ff.spef
	$(MAKE) --no-print-directory -j2 -O views-write-func_ss views-write-func_ff
	$(MAKE) --no-print-directory -j2 -O views-write-shift_ss views-write-shift_ff
	for file in $(VIEW_FILES); do \
		test -s $(VIEWS)/$$file || { echo "views: $$file is missing or empty"; exit 1; }; \
	done

views-write-%:
	$(ORFS) DATABASE=$(abspath $(VIEWS_DB)) SPEF=$(abspath $(VIEWS_SPEF)) VIEWS_DIR=$(VIEWS) \
		VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) run \
		RUN_SCRIPT=$(CURDIR)/scripts/write_views.tcl RUN_LOG_NAME_STEM=write_views_$*

# VIEW CHECKS
# The abstract against the GDS, and each timing model against OpenSTA's timing
# of the hand-off netlist, SPEF and SDC at the model's corner and mode, with
# the SDC's derates in force.
VIEWS_CHECKED = $(CURDIR)/build/views-check
# The platform's libraries of each corner, as the flow names them
libraries = $(shell $(ORFS) print-$(1) | sed -n 's/^$(1): //p')
LIBERTY_ss = $(call libraries,WC_NLDM_LIB_FILES) $(call libraries,ADDITIONAL_LIBS)
LIBERTY_ff = $(call libraries,BC_NLDM_LIB_FILES) $(call libraries,ADDITIONAL_LIBS)
# The optimism allowed to an arc. The model's output tables hold the derated
# block at their own loads, and the SDC's 5 fF lies between two of them, so
# this covers the interpolation.
LIBERTY_TOLERANCE_PS = 1
CHECK_LIBERTY = $(PYTHON_EXE) scripts/check_liberty.py $(VIEWS)/cardinal_rrt_$(1)_$(2).lib --tolerance $(LIBERTY_TOLERANCE_PS) \
	--threads $(NUM_CORES) --work $(VIEWS_CHECKED) \
	--netlist $(VIEWS)/cardinal_rrt.v --spef $(VIEWS)/cardinal_rrt_$(2).spef --sdc $(VIEWS)/cardinal_rrt_$(1).sdc \
	--liberty $(LIBERTY_$(2))
LIBERTY_SPOILS = setup hold output min_output

views-check:
	mkdir -p $(VIEWS_CHECKED)
	$(MAKE) --no-print-directory -k -j2 -O views-check-lef $(foreach session,$(VIEW_SESSIONS),views-check-$(session))

views-check-lef:
	$(PYTHON_EXE) scripts/check_lef.py $(VIEWS)/cardinal_rrt.lef $(VIEWS)/cardinal_rrt.gds

views-check-%:
	$(call CHECK_LIBERTY,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)))

# Each check must fail on a spoiled copy of its view: the abstract with an
# obstruction over the keep-out or a pin moved, the slow functional model with
# one arc 50 ps optimistic (a setup or hold constraint lower, the latest
# clock-to-output earlier, the earliest later). The model check passes on a
# spoiled copy only when it fails that arc, and the abstract check must print
# its own FAIL line, so a check that cannot run is never taken for a caught
# spoil.
views-check-spoiled:
	mkdir -p $(VIEWS_CHECKED)
	for spoil in keepout pin; do \
		! $(PYTHON_EXE) scripts/check_lef.py --spoil $$spoil $(VIEWS)/cardinal_rrt.lef $(VIEWS)/cardinal_rrt.gds \
			> $(VIEWS_CHECKED)/lef_spoil_$$spoil.log 2>&1 || exit 1; \
		grep '^check_lef: FAIL' $(VIEWS_CHECKED)/lef_spoil_$$spoil.log || exit 1; \
	done
	$(MAKE) --no-print-directory -k -j2 -O $(foreach spoil,$(LIBERTY_SPOILS),views-spoil-$(spoil))

views-spoil-%:
	$(call CHECK_LIBERTY,func,ss) --spoil $*

# FLOW CHECKS
# Each runs in the flow's own environment on the database that PLACED names.
PLACED ?= $(RESULTS)/3_3_place_gp.odb
RUN = $(ORFS) PLACED=$(abspath $(PLACED)) run

.PHONY: flow-checks check-scan place-report clock-report clock-tree-report early check-floorplan check-floorplan-spoiled pin-map power-sources ci-place

flow-checks:
	$(RUN) RUN_SCRIPT=$(CURDIR)/flow/check_layout.tcl RUN_LOG_NAME_STEM=check_layout
	$(RUN) RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints_func CHECK_MODE=func
	$(RUN) RUN_SCRIPT=$(CURDIR)/flow/check_constraints.tcl RUN_LOG_NAME_STEM=check_constraints_shift CHECK_MODE=shift

# The eight chains, walked from scan_in to scan_out on any database after global placement.
check-scan:
	$(RUN) RUN_SCRIPT=$(CURDIR)/flow/check_scan.tcl RUN_LOG_NAME_STEM=check_scan

place-report:
	$(RUN) RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place

# Insertion delay and skew of each clock, one corner a session.
CLOCK_DB ?= $(RESULTS)/4_1_cts.odb
# A routed database is read with its SPEF (CLOCK_SPEF=.../6_final.spef).
CLOCK_SPEF ?=
clock-report:
	for corner in SS TT FF; do \
		$(ORFS) CLOCK_DB=$(abspath $(CLOCK_DB)) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$$corner run \
			RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner || exit 1; \
	done

# Where each register's clock arrives, with the trunk, regions, leaves and
# levels of the tree, and a picture of it (build/clock_tree_CORNER.png).
CLOCK_CORNER ?= SS
clock-tree-report:
	$(ORFS) CLOCK_DB=$(abspath $(CLOCK_DB)) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_CORNER=$(CLOCK_CORNER) \
		CLOCK_TREE_CSV=$(CURDIR)/build/clock_tree_$(CLOCK_CORNER).csv run \
		RUN_SCRIPT=$(CURDIR)/scripts/clock_tree_report.tcl RUN_LOG_NAME_STEM=clock_tree_report_$(CLOCK_CORNER)
	$(PYTHON_EXE) scripts/clock_tree_picture.py build/clock_tree_$(CLOCK_CORNER).csv build/clock_tree_$(CLOCK_CORNER).png

early:
	signoff run signoff/cardinal_rrt.toml -D variant=$(FLOW_VARIANT) --early $(PLACED) \
		--out $(WORK_HOME)/signoff-early/$(FLOW_VARIANT) -j $(NUM_CORES)

check-floorplan:
	$(RUN) RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
		SYNTH=$(RESULTS)/1_synth.odb PIN_MAP=$(PIN_MAP)

# The frozen pin map, written from a floorplan of flow/pin_map.tcl. It is
# rewritten only when the map is redesigned.
PIN_MAP = $(CURDIR)/flow/pin_map.csv
pin-map:
	$(ORFS) PLACED=$(RESULTS)/2_floorplan.odb PIN_MAP=$(PIN_MAP) run \
		RUN_SCRIPT=$(CURDIR)/scripts/write_pin_map.tcl RUN_LOG_NAME_STEM=write_pin_map

# The check must fail on a map with one pin a track off.
check-floorplan-spoiled:
	mkdir -p $(WORK_HOME)
	awk -F, -v OFS=, '/^task_data\[0\],/ {$$5 = sprintf("%.3f", $$5 + 0.048); $$7 = sprintf("%.3f", $$7 + 0.048)} {print}' \
		$(PIN_MAP) > $(WORK_HOME)/pin_map_spoiled.csv
	! $(MAKE) --no-print-directory check-floorplan PIN_MAP=$(WORK_HOME)/pin_map_spoiled.csv > $(WORK_HOME)/pin_map_spoiled.log 2>&1
	grep "FAIL task_data\[0\] differs from the pin map" $(WORK_HOME)/pin_map_spoiled.log

# Rewrites the [power] feed points of the sign-off configuration from the grid.
power-sources: floorplan
	DATABASE=$(RESULTS)/2_floorplan.odb CONFIG=signoff/cardinal_rrt.toml \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/power_sources.tcl

# CI
ci-place: global-place
	$(MAKE) --no-print-directory flow-checks
	$(MAKE) --no-print-directory early
	$(MAKE) --no-print-directory check-floorplan
	$(MAKE) --no-print-directory check-floorplan-spoiled
	$(MAKE) --no-print-directory check-scan

# SIGN-OFF
# Every stage from synthesis to GDS that is missing or older than its inputs
# (all of them in a clean checkout; 'make clean-flow' forces it), then every
# group of checks. The project's own checks run after it whatever its verdict,
# each a make target in OWN_CHECKS that reads the final database as PLACED.
OWN_CHECKS ?= check-scan own-checks

# The variant that is signed off: 'base' straight from the flow, or 'eco' after
# the repair on the routed database.
SIGNOFF_VARIANT ?= base

# Sign-off compares the run's main figures with runs/signoff.csv. After a
# change that moves them, SIGNOFF_ARGS=--record writes the file anew, and the
# record check then fails until a later run compares with it.
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory cts
	$(MAKE) --no-print-directory route
	$(MAKE) --no-print-directory final
	$(if $(filter $(ECO_VARIANT),$(SIGNOFF_VARIANT)),$(MAKE) --no-print-directory eco)
	status=0; \
	signoff run signoff/cardinal_rrt.toml -D variant=$(SIGNOFF_VARIANT) --out $(SIGNOFF_OUT)/full -j 8 $(SIGNOFF_ARGS) || status=1; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check FLOW_VARIANT=$(SIGNOFF_VARIANT) \
			PLACED=$(WORK_HOME)/results/asap7/cardinal_rrt/$(SIGNOFF_VARIANT)/6_final.odb || status=1; \
	done; \
	exit $$status

# CLEAN
.PHONY: clean-flow
clean-flow:
	rm -rf $(RESULTS) $(WORK_HOME)/reports/asap7/cardinal_rrt/$(FLOW_VARIANT) \
		$(WORK_HOME)/logs/asap7/cardinal_rrt/$(FLOW_VARIANT) $(WORK_HOME)/objects/asap7/cardinal_rrt/$(FLOW_VARIANT)

# VERIFICATION
SIGNOFF_OUT = build/signoff

.PHONY: lock model-test bench function units test proof-check-done

lock:
	signoff lock

model-test:
	python3 model/test_model.py

cases:
	python3 tests/gen_cases.py

bench:
	signoff run signoff/cardinal_rrt.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench -j $(NUM_CORES)

# Bench, coverage and mutants; an open item listed in signoff/pending keeps the verdict at PARTIAL.
function:
	signoff run signoff/cardinal_rrt.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function -j $(NUM_CORES)

units:
	CASES=60 sh tests/fk/run.sh
	bash tests/nn/run.sh
	bash tests/units/run.sh

# The default draw's control survivor (the collision unit's done flag set at
# reset) changes no output: a k-induction proof of the collision unit and the
# sequencer against their mutated copies, which also fails as it must on done
# held high outside reset.
proof-check-done:
	sby -f -j 2 --prefix $(SIGNOFF_OUT)/proofs/check_done tests/check_done_reset.sby

# What CI runs: every check that needs no routed layout, side by side on 15
# cores (8 threads for the flow, 4 for the bench and one for each unit bench).
test:
	scripts/run_checks.sh \
		lock "$(MAKE) --no-print-directory lock" \
		model "$(MAKE) --no-print-directory model-test" \
		unit_fk "CASES=60 sh tests/fk/run.sh" \
		unit_nn "bash tests/nn/run.sh" \
		unit_port "bash tests/units/run.sh" \
		proof_done "$(MAKE) --no-print-directory proof-check-done" \
		function "$(MAKE) --no-print-directory function NUM_CORES=4" \
		placement "$(MAKE) --no-print-directory ci-place NUM_CORES=8"

# OWN CHECKS
# Targets that the sign-off command does not measure. CHECKED names the
# database, by default the latest stage database of the flow variant.
CHECKED ?= $(lastword $(sort $(wildcard $(RESULTS)/[3-6]_[a-z]*.odb)))

.PHONY: check-vt check-regfile-ports xprop xprop-short scan-shift own-checks

check-vt:
	DATABASE=$(abspath $(CHECKED)) openroad -no_init -no_splash -exit -threads $(NUM_CORES) scripts/check_vt_share.tcl

check-regfile-ports:
	$(ORFS) DATABASE=$(abspath $(CHECKED)) run RUN_SCRIPT=$(CURDIR)/scripts/check_regfile_ports.tcl \
		RUN_LOG_NAME_STEM=check_regfile_ports

xprop:
	scripts/xprop_sim.sh minimum

# Resets that no synchronizer sees must fail the simulation, or it has gone blind.
xprop-short:
	! scripts/xprop_sim.sh short

scan-shift:
	SCAN_THREADS=$(NUM_CORES) scripts/scan_shift_sim.sh $(abspath $(CHECKED))

own-checks:
	scripts/run_checks.sh \
		vt "$(MAKE) --no-print-directory check-vt" \
		regfile_ports "$(MAKE) --no-print-directory check-regfile-ports" \
		xprop "$(MAKE) --no-print-directory xprop" \
		xprop_short "$(MAKE) --no-print-directory xprop-short" \
		scan_shift "$(MAKE) --no-print-directory scan-shift"
