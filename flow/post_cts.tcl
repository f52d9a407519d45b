# After the tree: SRAM clocks, clock slew, constraints against the built tree, timing repair

set block [ord::get_db_block]

# SRAM clock buffers
# Each SRAM gets a buffer of its own, placed beside the leaf buffer of its
# partner register and fed from the net above that leaf, so that it arrives
# with the leaf and no register shares a net with the SRAM's 25 fF clock pin
# and the long wire to it.
set sram_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set sram_index 0
foreach pair $::sram_clock_partners {
  lassign $pair sram_name partner_name
  set sram [$block findInst $sram_name]
  set leaf [[[$block findInst $partner_name] findITerm CLK] getNet]
  set tap $leaf
  set location [[$block findInst $partner_name] getLocation]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set tap [[[$iterm getInst] findITerm A] getNet]
      set location [[$iterm getInst] getLocation]
    }
  }
  set buffer [odb::dbInst_create $block $sram_master sram_clock_buffer_$sram_index]
  set net [odb::dbNet_create $block sram_clock_$sram_index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  utl::info FLW 42 "$sram_name clocked by [$buffer getName] from [$tap getName], beside $partner_name"
  incr sram_index
}
global_connect
estimate_parasitics -placement

# Constraints
# The port budgets refer to the mean clock arrival at the registers, which
# exists only now. ORFS has dropped SDC_FILE by this stage, so the functional
# SDC comes under the project's own name.
set ::clock_tree_built 1
source $::env(FUNC_SDC)

# Clock slew
# Sign-off holds clock pins to 60 ps at TT. The tree is sized for 55 ps at SS
# on placement parasitics, which leaves room for routing: each driver of a
# net over that goes up one size, for at most four rounds.
set clock_slew_limit 55.0
set larger_sizes {
  BUFx4 BUFx8 BUFx8 BUFx12 BUFx12 BUFx16f BUFx16f BUFx24
  ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5
}
set clock_pins [all_registers -clock_pins]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend clock_pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
}
for {set round 0} {$round < 4} {incr round} {
  set drivers [dict create]
  foreach pin $clock_pins {
    if {[sta::time_ui_sta [get_property $pin slew_max]] * 1e12 <= $clock_slew_limit} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  utl::info FLW 44 "clock slew round $round: [dict size $drivers] drivers over $clock_slew_limit ps at SS"
  if {![dict size $drivers]} {
    break
  }
  dict for {name driver} $drivers {
    set master [[$driver getMaster] getName]
    if {![regexp {^([A-Z]+x[0-9a-z]+)(_ASAP7_75t_[A-Z]+)$} $master -> size flavour]} {
      continue
    }
    if {![dict exists $larger_sizes $size]} {
      utl::warn FLW 45 "$name ($master) drives a clock pin over $clock_slew_limit ps and has no larger size"
      continue
    }
    set larger [[ord::get_db] findMaster [dict get $larger_sizes $size]$flavour]
    if {$larger eq "NULL"} {
      continue
    }
    $driver swapMaster $larger
  }
  estimate_parasitics -placement
}

# SRAM input hold margin
# Extraction read the SRAM inputs' hold up to 18 ps worse than the global
# route's estimate in run P4, so the flow repairs them with 20 ps more than
# the specification's 8 ps. This stays in the flow: sign-off reads the SDC.
foreach pair $::sram_clock_partners {
  set_clock_uncertainty -hold 28 [get_pins "[lindex $pair 0]/clk"]
}

# Scan chains by clock leaf
source [file join [file dirname $::env(FUNC_SDC)] .. scripts scan_restitch.tcl]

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
