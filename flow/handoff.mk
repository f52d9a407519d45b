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

POWER_OUT ?= build/power

.PHONY: power-corners power-corners-cases handoff-power

# Power and supply current at SS, TT and FF from the sustained workload, on
# the parasitics that the hand-off writes
power-corners:
	scripts/power_corners.sh $(HANDOFF_RESULTS) $(HANDOFF_OUT) $(POWER_OUT)

# The power check must refuse the workload's activity under another scope,
# and with a tenth of the cells left out
power-corners-cases:
	mkdir -p $(POWER_OUT)/cases
	sed -f tests/cases/power_saif_scope.sed $(POWER_OUT)/work/window.saif > $(POWER_OUT)/cases/scope.saif
	awk -f tests/cases/power_saif_cells_dropped.awk $(POWER_OUT)/work/window.saif > $(POWER_OUT)/cases/cells_dropped.saif
	for case in scope cells_dropped; do \
		scripts/power_corners.sh --saif $(POWER_OUT)/cases/$$case.saif --corners TT \
			$(HANDOFF_RESULTS) $(HANDOFF_OUT) $(POWER_OUT)/cases/$$case > $(POWER_OUT)/cases/$$case.log 2>&1 & \
	done; \
	wait
	if grep -q '^POWER CORNERS PASS' $(POWER_OUT)/cases/{scope,cells_dropped}.log; then \
		echo "FAIL  power_corners.sh passed a case of tests/cases"; exit 1; fi
	grep '^FAIL  no pin of the netlist got activity' $(POWER_OUT)/cases/scope.log
	grep '^FAIL  activity on .* below 95%' $(POWER_OUT)/cases/cells_dropped.log

# Hand-off views, then the power that reads their parasitics
handoff-power: handoff
	$(MAKE) power-corners
	$(MAKE) power-corners-cases
