# laiwu-gemv build and checks

SHELL := /bin/bash
CONFIG := signoff/laiwu_gemv.toml
FLOW_WORK ?= build/flow
PLACED = $(FLOW_WORK)/results/asap7/laiwu_gemv/base/3_place.odb

.PHONY: all ci functional refmodel fourstate early signoff signoff-checks model model-expect-fail clean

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

# Full sign-off from a clean checkout: the flow to GDS, then every check. The
# checks run in a make of their own, so that all of them report before the
# target fails.
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) place floorcheck
	$(MAKE) flow-final
	$(MAKE) signoff-checks

signoff-checks:
	status=0; \
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out build/signoff/laiwu_gemv || status=1; \
	scripts/fourstate.sh || status=1; \
	exit $$status

# Murphi models, outside CI
model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	$(MAKE) -C model

model-expect-fail:
	$(MAKE) -C model expect-fail

include flow/flow.mk

clean:
	rm -rf build/*
