# laiwu_gemv on ASAP7, read by the ORFS makefile through DESIGN_CONFIG

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = laiwu_gemv
export DESIGN_NICKNAME = laiwu_gemv
export PLATFORM = asap7

# Sources
# The SRAM simulation models in rtl/models are not read: synthesis takes the
# macros from their Liberty views.
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.v))
export SDC_FILE = $(PROJECT_ROOT)/constraints/laiwu_gemv_func.sdc
export FUNC_SDC = $(SDC_FILE)

# The functional SDC leaves scan_en and scan_mode without case analysis when
# this is set, so that the flow also repairs the shift paths.
export SCAN_EN_FREE = 1

# Macros
SRAM_MASTERS = fakeram7_256x32 fakeram7_64x256 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# Libraries and corners
# LVT comes first, so flops and clock buffers are LVT and repair may add SLVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock adder map (FAx1, HAxp5) leaves the multipliers well short of the
# clock, so ABC maps the adders with the rest of the logic.
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 833

# Floorplan
# The core is as tall as the accumulator macro (84.0 um, rounded up to 312
# rows). The outline was set at RTL freeze from the starting utilization of
# 46%: the frozen RTL synthesizes to 8,562.5 um2 of cells, and the ten
# macros cover 5,769.5 um2 (their LEF outlines), so the core needs
# 14,332.0 / 0.46 = 31,156.6 um2, or 369.85 um at this height, rounded up to
# 6,850 sites. The outline never grows from here.
export CORE_WIDTH = 369.900
export CORE_HEIGHT = 84.24
export DIE_MARGIN = 1.08
export CORE_UTILIZATION_TARGET = 46
DIE_WIDTH = $(shell echo "$(CORE_WIDTH) $(DIE_MARGIN)" | awk '{ printf "%.3f", $$1 + 2 * $$2 }')
DIE_HEIGHT = $(shell echo "$(CORE_HEIGHT) $(DIE_MARGIN)" | awk '{ printf "%.3f", $$1 + 2 * $$2 }')
CORE_RIGHT = $(shell echo "$(CORE_WIDTH) $(DIE_MARGIN)" | awk '{ printf "%.3f", $$1 + $$2 }')
CORE_TOP = $(shell echo "$(CORE_HEIGHT) $(DIE_MARGIN)" | awk '{ printf "%.3f", $$1 + $$2 }')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = $(DIE_MARGIN) $(DIE_MARGIN) $(CORE_RIGHT) $(CORE_TOP)

# Pins: north and south on M5 and M7, west on M4 and M6
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins_kept.tcl
export PIN_LAYERS_WEST = M4 M6
export PIN_LAYERS_NORTH_SOUTH = M5 M7

# Scan flops replace plain ones once the floorplan is made
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/scripts/scan_swap.tcl

# Macros
# rtl_macro_placer still runs after our script, and finds every macro fixed.
# With a halo it counts the accumulator, flush with the core's east edge, as
# outside the core.
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/pdn_mesh.tcl

# Routing layers: signals M2 to M7, supply straps on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/scripts/scan_stitch.tcl
export SCAN_CHAINS_CLK = 7
export SCAN_CHAINS_REG_CLK = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/placed.tcl

# Timing repair
# Routed slews and loads came out up to 9% above the placement and global
# route estimates in run P4, so repair leaves 20% of slew and 10% of
# capacitance in hand.
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# Clock tree
# LVT buffers only, the base flavour for clock cells. SRAM clock pins are
# taken off before the tree and hung on the register tree after it.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_DIR)/cts.tcl

# The builder is given the two clock nets only, so it buffers no gated net
# and each gate clone drives its registers itself. The gates are grouped
# eight to a leaf buffer (the default is four), which takes one level out of
# the gates' branch.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} \
	-clk_nets {clk reg_clk} -macro_clustering_size 8 -macro_clustering_max_diameter 50

# Repair after the tree runs in our own hook, once the SDC is read against
# the built tree, so the flow's own repair at this stage is skipped.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
