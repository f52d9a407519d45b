# laiwu-gemv build and checks

SHELL := /bin/bash
CONFIG := signoff/laiwu_gemv.toml
FLOW_WORK ?= build/flow
PLACED = $(FLOW_WORK)/results/asap7/laiwu_gemv/base/3_place.odb

.PHONY: all ci functional refmodel fourstate latency latency-case mutant-proofs unit-area early signoff signoff-checks signoff-run design-checks scan-shift scan-shift-cases strap-check strap-check-cases routed-run xbar-report model model-expect-fail clean

all: ci

# Landing checks: function, reference model, four-state reset check, lookup
# latency with its failing case, the flow through placement with its gates,
# early sign-off and the floorplan check. The functional checks run beside
# the flow, and the checks of the placed design side by side after it. The
# flow is kept serial (-j1), because ORFS has rules with two targets that a
# job server would run twice. It skips its metric reports, which no landing
# check reads.
ci:
	$(MAKE) -j1 place SKIP_REPORT_METRICS=1 & flow=$$!; \
	$(MAKE) -j 3 -O functional refmodel fourstate latency latency-case; checks=$$?; \
	wait $$flow && [ $$checks -eq 0 ]
	$(MAKE) -j 3 -O floorcheck floorcheck-case early

functional:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/functional -j 4

refmodel:
	python3 -m unittest discover -s model -p 'test_*.py'

fourstate:
	scripts/fourstate.sh

early:
	signoff run $(CONFIG) --early $(PLACED) --out build/signoff/early

# Full sign-off from a clean checkout: the flow to GDS, then every check side
# by side. The checks run in a make of their own with -k, so that all of them
# report before the target fails.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
FINAL = $(FLOW_WORK)/results/asap7/laiwu_gemv/eco

signoff:
	$(MAKE) place floorcheck
	$(MAKE) flow-final
	$(MAKE) flow-eco
	$(MAKE) -k -j 6 signoff-checks

signoff-checks: signoff-run design-checks scan-shift scan-shift-cases strap-check strap-check-cases routed-run fourstate xbar-report handoff-power

signoff-run:
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/laiwu_gemv -j $(SIGNOFF_JOBS)

# Clock tree, Vt share and utilization of the final database
design-checks:
	scripts/design_checks.sh $(FINAL)/6_final.odb build/clockcheck

scan-shift:
	scripts/scan_shift.sh $(FINAL)/6_final.v

# The scan shift check must refuse a cut chain, and scan_en changes too near
# a clock edge while every chain still shifts
scan-shift-cases:
	mkdir -p build/gatesim
	if SCAN_SHIFT_DIR=build/gatesim/stuck_link scripts/scan_shift.sh --edit tests/cases/scan_shift_stuck_link.txt \
		$(FINAL)/6_final.v > build/gatesim/stuck_link.log 2>&1; then \
		echo "FAIL  scan_shift.sh passed tests/cases/scan_shift_stuck_link.txt"; exit 1; fi
	grep '^chain 3: FAIL' build/gatesim/stuck_link.log
	for timing in late early; do \
		log=build/gatesim/scan_en_$$timing.log; \
		if SCAN_SHIFT_DIR=build/gatesim/scan_en_$$timing scripts/scan_shift.sh \
			--plusargs tests/cases/scan_shift_scan_en_$$timing.args $(FINAL)/6_final.v > $$log 2>&1; then \
			echo "FAIL  scan_shift.sh passed tests/cases/scan_shift_scan_en_$$timing.args"; exit 1; fi; \
		grep '^scan_en: FAIL, change' $$log || exit 1; \
		if grep '^chain .*FAIL' $$log; then exit 1; fi; \
	done

STRAP_DIR = build/strapcheck

# Supply straps on M8 and M9 against the grid of the specification
strap-check:
	scripts/strap_check.sh $(FINAL)/6_final.odb $(STRAP_DIR)

# The strap check must refuse a missing, short, misplaced or narrow strap,
# and name it
strap-check-cases:
	mkdir -p $(STRAP_DIR)
	for case in "strap_m9_vss_missing|missing: VSS M9 strap at x = 354.580 um" \
		"strap_m8_short|short: VDD M8 strap at y = 42.930 um covers x = 1.080 to 360.980 um, core x = 1.080 to 370.980 um" \
		"strap_m9_wrong_net|wrong net: VSS M9 strap at x = 102.080 um, in a VDD slot" \
		"strap_m8_narrow|wrong width: VSS M8 strap at y = 3.240 um has pieces 0.200 um wide, 0.300 um expected"; do \
		name=$${case%%|*}; line=$${case#*|}; \
		if STRAP_CHECK_EDIT=tests/cases/$$name.tcl scripts/strap_check.sh $(FINAL)/6_final.odb $(STRAP_DIR)/$$name \
			> $(STRAP_DIR)/$$name.log 2>&1; then \
			echo "FAIL  strap_check.sh passed tests/cases/$$name.tcl"; exit 1; fi; \
		grep -Fx "  $$line" $(STRAP_DIR)/$$name.log || { echo "FAIL  tests/cases/$$name.tcl: no line \"$$line\""; exit 1; }; \
		grep '^STRAP CHECK FAIL' $(STRAP_DIR)/$$name.log; \
	done

# The crossbar's worst setup slack and peak congestion, for the run record
xbar-report:
	XBAR_DB=$(FINAL)/6_final.odb XBAR_SPEF=$(FINAL)/6_final.spef \
		openroad -exit -no_init -threads 3 scripts/xbar_report.tcl

# The sustained workload on the routed netlist, against the chunk bound
routed-run:
	scripts/routed_run.sh $(FINAL)/6_final.v

# Murphi models, outside CI
# Lookup latency: the testbench's runs with a monitor bound into every lane
latency:
	scripts/lookup_latency.sh rtl build/lookup_latency

# The latency check against copies of the RTL with a longer lookup pipeline:
# one more stage (five cycles) must pass, two more (six cycles) must fail
LATENCY_CASE ?= build/latency_case

latency-case:
	for stages in one_more_stage two_more_stages; do \
		rm -rf $(LATENCY_CASE)/$$stages && mkdir -p $(LATENCY_CASE)/$$stages && \
		cp -r rtl $(LATENCY_CASE)/$$stages/ && \
		patch -s -p1 -d $(LATENCY_CASE)/$$stages < tests/cases/lookup_$$stages.patch || exit 1; \
	done
	scripts/lookup_latency.sh $(LATENCY_CASE)/one_more_stage/rtl $(LATENCY_CASE)/one_more_stage > $(LATENCY_CASE)/one_more_stage.log 2>&1 || { tail -20 $(LATENCY_CASE)/one_more_stage.log; exit 1; }
	grep "^LATENCY PASS worst 5 " $(LATENCY_CASE)/one_more_stage.log
	if scripts/lookup_latency.sh $(LATENCY_CASE)/two_more_stages/rtl $(LATENCY_CASE)/two_more_stages > $(LATENCY_CASE)/two_more_stages.log 2>&1; then \
		echo "FAIL  the latency check passed tests/cases/lookup_two_more_stages.patch"; exit 1; fi
	grep "^LATENCY FAIL worst 6 " $(LATENCY_CASE)/two_more_stages.log

# Proofs that the surviving mutants change nothing outside their units, outside CI
mutant-proofs:
	scripts/mutant_proofs.sh build/mutant_proofs

# Cells and area by unit, from the flow's synthesized netlist
unit-area:
	scripts/unit_area.sh $(FLOW_WORK)/results/asap7/laiwu_gemv/base/1_2_yosys.v build/unit_area

model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model

model-expect-fail:
	$(MAKE) -C model expect-fail

include flow/flow.mk
include flow/handoff.mk

clean:
	rm -rf build/*
