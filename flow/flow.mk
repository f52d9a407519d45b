# Physical flow of laiwu_gemv through ORFS, synthesis to placement (FLOW_WORK=DIR for another folder)

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_CORES = 8

# The platform sets its own list, so ours goes on the command line. DFFHQx4
# has no scan twin, so every flop must map to DFFHQN. The scan flops stay
# usable, so that repair can size them once they replace the plain ones.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

FLOW_MAKE = $(MAKE) -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk \
	WORK_HOME=$(abspath $(FLOW_WORK)) \
	NUM_CORES=$(FLOW_CORES) \
	DONT_USE_CELLS='$(FLOW_DONT_USE)'

FLOW_RESULTS = $(abspath $(FLOW_WORK))/results/asap7/laiwu_gemv/base
FLOW_LOGS = $(abspath $(FLOW_WORK))/logs/asap7/laiwu_gemv/base
FLOW_SLOW_LIBS = $(shell $(FLOW_MAKE) -s print-SLOW_LIB_FILES | sed -n 's/^SLOW_LIB_FILES: //p')
FLOW_FAST_LIBS = $(shell $(FLOW_MAKE) -s print-FAST_LIB_FILES | sed -n 's/^FAST_LIB_FILES: //p')
FLOW_TYPICAL_LIBS = $(shell $(FLOW_MAKE) -s print-TC_NLDM_LIB_FILES | sed -n 's/^TC_NLDM_LIB_FILES: //p') \
	$(shell $(FLOW_MAKE) -s print-ADDITIONAL_LIBS | sed -n 's/^ADDITIONAL_LIBS: //p')
FLOW_OPENROAD = openroad -exit -no_init -threads $(FLOW_CORES)

.PHONY: flow-synth flow-floorplan place flow-final flow-eco flow-eco-route floorcheck floorcheck-case flow-gate flow-clean

# Stages
flow-synth:
	$(FLOW_MAKE) synth

flow-floorplan:
	$(FLOW_MAKE) floorplan

# Placement fails on a constraint that matched nothing, and on what the gate finds
place:
	$(FLOW_MAKE) place
	! grep -H '\[WARNING STA-0' $(FLOW_LOGS)/*.log || { echo "FAIL  constraints above matched nothing"; exit 1; }
	$(MAKE) -f $(FLOW_ROOT)/flow/flow.mk flow-gate FLOW_WORK=$(FLOW_WORK)

# Clock tree, routing, fill, final report and GDS
flow-final:
	$(FLOW_MAKE) finish

# ECO on the routed database, as the flow variant eco, by threshold-voltage
# swaps against the flow's extracted parasitics, which change no wire: first
# the clk port registers' clock balance at SS in a session of its own
# (flow/eco_clock.tcl), reported at TT and FF in one session each, then the
# setup, hold and slew swaps (flow/eco_vt.tcl), each step a session at one
# corner (flow/eco_vt.sh), then the flow's final report and GDS. Each
# session runs under a time limit.
FLOW_ECO_RESULTS = $(abspath $(FLOW_WORK))/results/asap7/laiwu_gemv/eco
FLOW_ECO_LOGS = $(abspath $(FLOW_WORK))/logs/asap7/laiwu_gemv/eco
FLOW_ECO_MINUTES = 20

flow-eco:
	mkdir -p $(FLOW_ECO_RESULTS)
	rm -f $(FLOW_ECO_RESULTS)/* $(FLOW_ECO_LOGS)/*.log
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.odb $(FLOW_RESULTS)/6_1_fill.sdc $(FLOW_ECO_RESULTS)/
	cp $(FLOW_RESULTS)/6_final.spef $(FLOW_ECO_RESULTS)/6_base.spef
	mkdir -p $(FLOW_ECO_LOGS)
	@echo "clock balance at SS, log $(FLOW_ECO_LOGS)/6_0_clock_slow.log"
	@cd $(FLOW_ROOT) && ECO_CLOCK_STEP=balance ECO_CLOCK_CORNER=slow ECO_CLOCK_LIBS="$(FLOW_SLOW_LIBS)" \
		ECO_CLOCK_DB=$(FLOW_ECO_RESULTS)/6_1_fill.odb ECO_CLOCK_SPEF=$(FLOW_ECO_RESULTS)/6_base.spef \
		ECO_CLOCK_SWAPS=$(FLOW_ECO_RESULTS)/clock_swaps.txt FUNC_SDC=$(FLOW_ROOT)/constraints/laiwu_gemv_func.sdc \
		timeout -k 1m $(FLOW_ECO_MINUTES)m openroad -exit -no_init -threads 1 flow/eco_clock.tcl \
		> $(FLOW_ECO_LOGS)/6_0_clock_slow.log 2>&1 || \
		{ echo "FAIL  the clock balance stopped or passed $(FLOW_ECO_MINUTES) minutes (log $(FLOW_ECO_LOGS)/6_0_clock_slow.log)"; exit 1; }
	@grep FLW-008 $(FLOW_ECO_LOGS)/6_0_clock_slow.log
	@cd $(FLOW_ROOT) && for corner in fast typical; do \
		if [ $$corner = fast ]; then libs="$(FLOW_FAST_LIBS)"; else libs="$(FLOW_TYPICAL_LIBS)"; fi; \
		ECO_CLOCK_STEP=report ECO_CLOCK_CORNER=$$corner ECO_CLOCK_LIBS="$$libs" \
			ECO_CLOCK_DB=$(FLOW_ECO_RESULTS)/6_1_fill.odb ECO_CLOCK_SPEF=$(FLOW_ECO_RESULTS)/6_base.spef \
			FUNC_SDC=$(FLOW_ROOT)/constraints/laiwu_gemv_func.sdc \
			timeout -k 1m $(FLOW_ECO_MINUTES)m openroad -exit -no_init -threads 1 flow/eco_clock.tcl \
			> $(FLOW_ECO_LOGS)/6_0_clock_$$corner.log 2>&1 || \
			{ echo "FAIL  the clock report at $$corner stopped (log $(FLOW_ECO_LOGS)/6_0_clock_$$corner.log)"; exit 1; }; \
		grep FLW-008 $(FLOW_ECO_LOGS)/6_0_clock_$$corner.log; \
	done
	@echo "threshold-voltage swaps, logs $(FLOW_ECO_LOGS)/6_0_eco_*.log"
	@cd $(FLOW_ROOT) && SLOW_LIBS="$(FLOW_SLOW_LIBS)" FAST_LIBS="$(FLOW_FAST_LIBS)" TYPICAL_LIBS="$(FLOW_TYPICAL_LIBS)" \
		FUNC_SDC=$(FLOW_ROOT)/constraints/laiwu_gemv_func.sdc \
		flow/eco_vt.sh $(FLOW_ECO_RESULTS)/6_1_fill.odb $(FLOW_ECO_RESULTS)/6_base.spef $(FLOW_ECO_LOGS) $(FLOW_ECO_MINUTES)
	grep -q "^After the ECO at slow" $(FLOW_ECO_LOGS)/6_0_eco_report_slow.log || { echo "FAIL  the ECO's report has no figures at SS"; exit 1; }
	timeout -k 1m $(FLOW_ECO_MINUTES)m $(FLOW_MAKE) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds || \
		{ echo "FAIL  the ECO's final report or GDS stopped or passed $(FLOW_ECO_MINUTES) minutes"; exit 1; }
	test -s $(FLOW_ECO_RESULTS)/6_final.gds

# ECO with new cells and routing of the changed nets only (flow/eco_route.tcl),
# as the flow variant eco_route. Outside make signoff: on run P4's database
# its repair step worked, and its detailed route did not converge within
# the memory left beside another route.
FLOW_ECO_ROUTE_RESULTS = $(abspath $(FLOW_WORK))/results/asap7/laiwu_gemv/eco_route
FLOW_ECO_ROUTE_LOGS = $(abspath $(FLOW_WORK))/logs/asap7/laiwu_gemv/eco_route
FLOW_ECO_ROUTE_FINISH_MINUTES = 40

# Each step must end within FLOW_ECO_MINUTES, and fails with this message if not
define flow_eco_step
	ECO_STEP=$(1) timeout -k 1m $(FLOW_ECO_MINUTES)m $(FLOW_MAKE) FLOW_VARIANT=eco_route run \
		RUN_SCRIPT=$(FLOW_ROOT)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_$(1); status=$$?; \
	if [ $$status -eq 124 ] || [ $$status -eq 137 ]; then \
		echo "FAIL  the ECO's $(1) step did not finish within $(FLOW_ECO_MINUTES) min (log $(FLOW_ECO_ROUTE_LOGS)/5_4_eco_$(1).log)"; exit 1; \
	elif [ $$status -ne 0 ]; then \
		echo "FAIL  the ECO's $(1) step stopped with status $$status (log $(FLOW_ECO_ROUTE_LOGS)/5_4_eco_$(1).log)"; exit 1; \
	fi
endef

flow-eco-route:
	mkdir -p $(FLOW_ECO_ROUTE_RESULTS)
	cp $(FLOW_RESULTS)/1_2_yosys.v $(FLOW_RESULTS)/5_route.odb $(FLOW_RESULTS)/5_route.sdc $(FLOW_ECO_ROUTE_RESULTS)/
	rm -f $(FLOW_ECO_ROUTE_RESULTS)/6_* $(FLOW_ECO_ROUTE_LOGS)/5_4_eco_*.log
	$(call flow_eco_step,repair)
	$(call flow_eco_step,route)
	grep -q "^After the ECO" $(FLOW_ECO_ROUTE_LOGS)/5_4_eco_route.log || { echo "FAIL  the ECO log has no figures after the ECO"; exit 1; }
	timeout -k 1m $(FLOW_ECO_ROUTE_FINISH_MINUTES)m $(FLOW_MAKE) FLOW_VARIANT=eco_route do-finish do-gds || \
		{ echo "FAIL  the ECO's fill, final report or GDS stopped or passed $(FLOW_ECO_ROUTE_FINISH_MINUTES) minutes"; exit 1; }
	test -s $(FLOW_ECO_ROUTE_RESULTS)/6_final.gds

# Floorplan and scan targets on the placed design
floorcheck:
	cd $(FLOW_ROOT) && FLOOR_RESULTS=$(FLOW_RESULTS) FLOOR_CONFIG=flow/config.mk \
		$(FLOW_OPENROAD) scripts/check_floorplan.tcl

# The check must refuse a config that lets signals onto M8
floorcheck-case:
	cd $(FLOW_ROOT) && if FLOOR_RESULTS=$(FLOW_RESULTS) FLOOR_CONFIG=tests/cases/floorplan_signals_on_m8.mk \
		$(FLOW_OPENROAD) scripts/check_floorplan.tcl > $(FLOW_LOGS)/floorcheck_case.log 2>&1; then \
		echo "FAIL  check_floorplan passed tests/cases/floorplan_signals_on_m8.mk"; exit 1; fi
	grep "^FAIL  signals stop at M7" $(FLOW_LOGS)/floorcheck_case.log

# Constraints, placement and supplies, in both modes
flow-gate:
	cd $(FLOW_ROOT) && for sdc in constraints/laiwu_gemv_func.sdc constraints/laiwu_gemv_shift.sdc; do \
		GATE_DB=$(FLOW_RESULTS)/3_place.odb GATE_SDC=$$sdc GATE_LIBS="$(FLOW_SLOW_LIBS)" \
			$(FLOW_OPENROAD) scripts/flow_gate.tcl || exit 1; \
	done

flow-clean:
	rm -rf $(abspath $(FLOW_WORK))
