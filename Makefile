# laiwu-gemv build and checks

SHELL := /bin/bash
CONFIG := signoff/laiwu_gemv.toml
THREADS ?= 8

.PHONY: all ci bench sim fourstate model refmodel place early floorcheck signoff clean

all: ci

# CI: functional checks, placement, early sign-off and floorplan check
ci: bench refmodel fourstate place early floorcheck

bench:
	signoff run $(CONFIG) --only lock,design,bench

sim:
	scripts/sim.sh $(TEST)

fourstate:
	scripts/fourstate.sh

refmodel:
	python3 -m unittest discover -s model -p 'test_*.py'

model:
	$(MAKE) -C model

include flow/flow.mk

clean:
	rm -rf build/*
