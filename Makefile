# laiwu-gemv build and checks

SHELL := /bin/bash
CONFIG := signoff/laiwu_gemv.toml
FLOW_WORK ?= build/flow
PLACED = $(FLOW_WORK)/results/asap7/laiwu_gemv/base/3_place.odb

.PHONY: all ci functional refmodel fourstate early signoff signoff-checks signoff-run design-checks scan-shift routed-run xbar-report model model-expect-fail clean

all: ci

# Landing checks: function, reference model, four-state reset check, the flow
# through placement with its gates, early sign-off and the floorplan check
ci: functional refmodel fourstate place floorcheck floorcheck-case early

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
FINAL = $(FLOW_WORK)/results/asap7/laiwu_gemv/base

signoff:
	$(MAKE) place floorcheck
	$(MAKE) flow-final
	$(MAKE) -k -j 6 signoff-checks

signoff-checks: signoff-run design-checks scan-shift routed-run fourstate xbar-report

signoff-run:
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/laiwu_gemv -j $(SIGNOFF_JOBS)

# Clock tree, Vt share and utilization of the final database
design-checks:
	scripts/design_checks.sh $(FINAL)/6_final.odb build/clockcheck

scan-shift:
	scripts/scan_shift.sh $(FINAL)/6_final.v

# The crossbar's worst setup slack and peak congestion, for the run record
xbar-report:
	XBAR_DB=$(FINAL)/6_final.odb XBAR_SPEF=$(FINAL)/6_final.spef \
		openroad -exit -no_init -threads 3 scripts/xbar_report.tcl

# The sustained workload on the routed netlist, against the chunk bound
routed-run:
	scripts/routed_run.sh $(FINAL)/6_final.v

# Murphi models, outside CI
model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model

model-expect-fail:
	$(MAKE) -C model expect-fail

include flow/flow.mk

clean:
	rm -rf build/*
