# Hand-off views for the top level, from the final database (HANDOFF_RESULTS=DIR
# for another database, HANDOFF_OUT=DIR for another folder)

HANDOFF_RESULTS ?= $(FINAL)
HANDOFF_OUT ?= build/handoff

.PHONY: handoff handoff-cases

# GDS, LEF, netlists, SPEF, Liberty and SDC, then their read-back and the
# cases that each check must refuse
handoff:
	scripts/handoff.sh $(HANDOFF_RESULTS) $(HANDOFF_OUT)

# Only the cases, on views already built
handoff-cases:
	scripts/handoff.sh $(HANDOFF_RESULTS) $(HANDOFF_OUT) cases
