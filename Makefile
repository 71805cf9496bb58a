# Fracturing engine: tests, flow and sign-off

LANES ?= 1
CONFIG := signoff/fracture_engine.toml
SIGNOFF_JOBS ?= 8
PYTHON ?= python3

include flow/synth/synth.mk

PNR_NETLIST := $(SYNTH_DIR)/1_synth.v
PNR_SDC := $(CURDIR)/flow/constraints/func.sdc
include flow/Makefile.pnr

POST_INPUT := $(PNR_BUILD)/6_scan_stitch.odb
include flow/stages/post.mk

.PHONY: ci model-test unit-test bench xprop scan-check lanes early signoff signoff-a clean clock-check clock-check-test first-shot

# the test command of continuous integration
ci: model-test unit-test bench xprop pnr scan-check clock-check-test scan-enable-check-test early

# reference model self-test
model-test:
	$(PYTHON) -m pytest -q model

# unit tests of the front end, the back end and the floorplan check
unit-test:
	$(PYTHON) tests/unit/front/run.py
	$(PYTHON) tests/unit/back/run.py
	$(PYTHON) tests/unit/floorplan/run_tests.py

# the testbench, coverage and mutants under sign-off
bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants,faults --out build/signoff/bench -j $(SIGNOFF_JOBS)

# no control output unknown after reset, four-state
xprop:
	$(PYTHON) scripts/xprop_check.py --build build/xprop

# shift a pattern through every scan chain of the stitched netlist
scan-check: $(PNR_BUILD)/6_scan_stitch.odb
	$(PYTHON) scripts/scan_shift_check.py $(PNR_BUILD)/6_scan_stitch.v $(PNR_BUILD)/scan_chains.txt --build build/scan

# workload rate at one lane and at two
lanes:
	scripts/lanes_scaling.sh

# constraints and taps on the placed, stitched database
early: $(PNR_BUILD)/6_scan_stitch.odb
	signoff run $(CONFIG) --early $< --out build/signoff/early -j $(SIGNOFF_JOBS)

# clock-tree insertion delay, skew and slew of the final database in each mode
CLOCK_CHECK_RUN = CLOCK_CHECK_ODB=$(1) CLOCK_CHECK_MODE=$(2) CLOCK_CHECK_REPORT=build/clock/$(3).csv $(4) \
	openroad -no_init -no_splash -exit -threads 4 scripts/clock_tree_check.tcl > build/clock/$(3).log 2>&1; \
	status=$$?; grep -E '^(clock_tree_check:|Error)' build/clock/$(3).log; exit $$status

# The final database is an order-only prerequisite: make signoff calls this check after sign-off, and
# it must judge the database that sign-off judged rather than rebuild one whose scripts are newer.
clock-check: | $(POST_BUILD)/final_eco.odb
	@mkdir -p build/clock
	@status=0; \
	( $(call CLOCK_CHECK_RUN,$|,func,final_func,CLOCK_CHECK_EXTRACT=1) ) || status=1; \
	( $(call CLOCK_CHECK_RUN,$|,shift,final_shift,CLOCK_CHECK_EXTRACT=1) ) || status=1; \
	exit $$status

# the clock check must fail on the placed database, which has no tree
# It must fail on its bars after measuring every clock, not because it could not run.
clock-check-test: $(PNR_BUILD)/6_scan_stitch.odb
	@mkdir -p build/clock
	@if ( $(call CLOCK_CHECK_RUN,$<,func,placed_func,) ); then \
		echo "clock_tree_check passed a database without a tree"; exit 1; \
	elif ! grep -q '^clock_tree_check: FAIL ([0-9]*)$$' build/clock/placed_func.log; then \
		echo "clock_tree_check did not run to its verdict on the placed database"; exit 1; \
	else echo "clock_tree_check fails on the placed database, as it must"; fi

# scan_enable to the SCE pin of every scan flop and clock gate in shift, at slow and fast
SCAN_ENABLE_CHECK = $(PYTHON) scripts/scan_enable_check.py --build build/scan_enable
.PHONY: scan-enable-check scan-enable-check-test

# The final database is an order-only prerequisite, as for the clock check.
scan-enable-check: | $(POST_BUILD)/final_eco.odb
	$(SCAN_ENABLE_CHECK) --odb $| --tree --extract --name final

# every SCE pin timed on the placed database, and a failure with scan_enable held
# The placed database's scan_enable net is buffered only after the clock tree, so its slack there is
# reported without a verdict.
scan-enable-check-test: $(PNR_BUILD)/6_scan_stitch.odb
	@mkdir -p build/scan_enable
	$(SCAN_ENABLE_CHECK) --odb $< --paths-only --name placed
	@if $(SCAN_ENABLE_CHECK) --odb $< --sdc tests/cases/shift_scan_enable_held.sdc --name held > build/scan_enable/held.out 2>&1; then \
		cat build/scan_enable/held.out; echo "scan_enable_check passed shift constraints that hold scan_enable"; exit 1; \
	elif [ "$$(grep -c '^scan_enable_check: FAIL, .* have no timed path from scan_enable' build/scan_enable/held.out)" != 4 ]; then \
		cat build/scan_enable/held.out; echo "scan_enable_check did not run to its verdict with scan_enable held"; exit 1; \
	else echo "scan_enable_check fails with scan_enable held, as it must"; fi

# the whole flow to GDS and views, then every sign-off check and the project's own checks
# The clock and scan enable checks run after sign-off whatever its verdict, and any failing fails the target.
# Revision A's sign-off and revision B's build and sign-off can run side by side (make -j2).
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from this run.
SIGNOFF_FLAGS ?=
signoff: signoff-a
signoff-a: post-eco post-picture post-views xprop scan-check lanes
	signoff run $(CONFIG) --out build/signoff/fracture_engine -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS); \
	status=$$?; $(MAKE) --no-print-directory clock-check || status=1; \
	$(MAKE) --no-print-directory scan-enable-check || status=1; \
	$(MAKE) --no-print-directory first-shot || status=1; exit $$status

# first-shot latency from the lane's pop, against the requirement's 12 cycles (a listed miss)
first-shot:
	tb/run.sh rtl build/bench/first_shot -- +test=first_shot

clean:
	rm -rf build/synth build/pnr build/post build/signoff

# Revision B, an ECO on revision A's final database, signed off with it
include eco/revb.mk
signoff: revb-signoff
