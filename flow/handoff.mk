# Hand-off views for the top level

HANDOFF_RESULTS ?= $(FINAL)
HANDOFF_OUT ?= build/handoff

.PHONY: handoff handoff-cases

# Views, their read-back and the cases each check must refuse
handoff:
	scripts/handoff.sh $(HANDOFF_RESULTS) $(HANDOFF_OUT)

# Only the cases, on views already built
handoff-cases:
	scripts/handoff.sh $(HANDOFF_RESULTS) $(HANDOFF_OUT) cases
