# After the tree: SRAM clocks, constraints against the built tree, timing repair

# SRAM clock pins
# Each SRAM joins the leaf net that clocks its partner register
set block [ord::get_db_block]
foreach pair $::sram_clock_partners {
  lassign $pair sram_name partner_name
  set sram [$block findInst $sram_name]
  set leaf [[[$block findInst $partner_name] findITerm CLK] getNet]
  [$sram findITerm clk] connect $leaf
  utl::info FLW 42 "$sram_name clocked from [$leaf getName] beside $partner_name"
}
estimate_parasitics -placement

# Constraints
# The port budgets refer to the mean clock arrival at the registers, which
# exists only now. ORFS has dropped SDC_FILE by this stage, so the functional
# SDC comes under the project's own name.
set ::clock_tree_built 1
source $::env(FUNC_SDC)

# Timing repair, setup and then hold, at both corners
# The clock-gate clones share their enable and scan_en nets, which reach
# the tree stage unbuffered, so slew and fanout repair comes first.
repair_design_helper
repair_timing_helper

set result [catch { detailed_placement } message]
if {$result != 0} {
  error "Detailed placement failed after repair: $message"
}
check_placement -verbose
global_connect
estimate_parasitics -placement

# Figures after repair
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
