# After the tree: gates, SRAM clocks, constraints, clock slew and balance, timing repair

set block [ord::get_db_block]

# Clock gates as leaf drivers
# The tree is built on the two clock nets alone (-clk_nets in CTS_ARGS), so
# every gate clone drives its registers directly instead of through a root
# and two leaf buffers of its own. Each clone is sized to its register count
# here, and the slew sizing below takes it further where needed.
foreach gate [$block getInsts] {
  if {![regexp {^ICGx[0-9]+(_ASAP7_75t_[A-Z]+)$} [[$gate getMaster] getName] -> flavour]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} {
    continue
  }
  set loads [expr {[llength [$gated_net getITerms]] - 1}]
  set size [expr {$loads <= 6 ? "ICGx1" : $loads <= 12 ? "ICGx2" : $loads <= 18 ? "ICGx3" : "ICGx4"}]
  $gate swapMaster [[ord::get_db] findMaster $size$flavour]
}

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
# net over that goes up one size, for at most eight rounds.
set clock_slew_limit 55.0
set larger_sizes {
  BUFx4 BUFx8 BUFx8 BUFx12 BUFx12 BUFx16f BUFx16f BUFx24
  ICGx1 ICGx2 ICGx2 ICGx3 ICGx3 ICGx4 ICGx4 ICGx5
}

proc clock_tree_inputs {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $pins
}

# A driver over the limit at its largest size gets a clone instead, fed
# from the same nets, and the two share its loads by location.
proc split_clock_driver {driver} {
  set block [ord::get_db_block]
  set output NULL
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {$output eq "NULL"} {
    return 0
  }
  set sinks {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {[llength $sinks] < 2} {
    return 0
  }
  lassign [split_cluster $sinks [expr {([llength $sinks] + 1) / 2}]] kept moved

  # The clone and its output net take different names: Verilog gives
  # instances and nets one name space, so a shared name makes the written
  # netlist illegal (Verilator refuses it).
  set name "[$driver getName]_clone"
  for {set suffix 1} {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {incr suffix} {
    set name "[$driver getName]_clone$suffix"
  }
  set clone [odb::dbInst_create $block [$driver getMaster] $name]
  foreach iterm $inputs {
    [$clone findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$clone findITerm [[$output getMTerm] getName]] connect $net
  foreach sink $moved {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $net
  }

  # Each goes halfway from the old place to the centre of its loads, which
  # keeps its input wire short.
  lassign [$driver getLocation] old_x old_y
  foreach {inst group} [list $driver $kept $clone $moved] {
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      incr sum_x [lindex $sink 1]
      incr sum_y [lindex $sink 2]
    }
    set x [expr {($old_x + $sum_x / [llength $group]) / 2}]
    set y [expr {($old_y + $sum_y / [llength $group]) / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  global_connect
  return 1
}

# Stray registers
# The builder's clusters leave a few registers far from their leaf buffer
# (u_accum.queue_read_q 62 um away, 20 ps after its neighbours at TT). A free
# register more than 25 um from its leaf buffer moves to the nearest leaf
# buffer of free registers.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend leaf_buffers [list $inst $x $y $output]
      break
    }
  }
}
set stray_limit [expr {25 * [$block getDbUnitsPerMicron]}]
set strays 0
foreach entry $leaf_buffers {
  lassign $entry leaf_buffer leaf_x leaf_y leaf
  foreach iterm [$leaf getITerms] {
    if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) <= $stray_limit} {
      continue
    }
    set nearest ""
    foreach other $leaf_buffers {
      lassign $other other_buffer other_x other_y other_net
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance $other_net]
      }
    }
    if {[lindex $nearest 1] ne $leaf} {
      $iterm disconnect
      $iterm connect [lindex $nearest 1]
      incr strays
    }
  }
}
utl::info FLW 59 "$strays registers moved to a nearer leaf buffer"

# Branch fanout
# The builder's last branching level drives up to 18 leaf buffers in the
# east, where the port registers of the index and outlier streams are dense,
# and that stage is 15 ps slower at SS than in the west. Every buffer that
# drives more than 10 buffers or gates of the tree is split in two first.
set branch_fanout_limit 10
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  set branches 0
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} {
      incr branches
    }
  }
  if {$branches > $branch_fanout_limit && [split_clock_driver $inst]} {
    utl::info FLW 49 "[$inst getName] drives $branches branches of the tree, so its loads are split with a clone"
  }
}
estimate_parasitics -placement

for {set round 0} {$round < 8} {incr round} {
  set drivers [dict create]
  foreach pin [concat [all_registers -clock_pins] [clock_tree_inputs]] {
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
      if {[split_clock_driver $driver]} {
        utl::info FLW 46 "$name ($master) drives a clock pin over $clock_slew_limit ps at its largest size, so its loads are split with a clone"
      } else {
        utl::warn FLW 45 "$name ($master) drives a clock pin over $clock_slew_limit ps and has no larger size"
      }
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

# Trunk delay buffers
# The builder delays the free registers' trunk to match the gated branch as
# it was before the gates drove their registers directly, so the trunk is
# now too slow. Its delay buffers are removed one at a time while the free
# registers arrive more than 14 ps (about half a buffer) after the gated ones
# on average at SS.
proc clock_group_means {} {
  set gated {}
  set free {}
  foreach pin [all_registers -clock clk -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[[$iterm getInst] getMaster] getName]
      }
    }
    if {[string match ICG* $driver]} {
      lappend gated $arrival
    } else {
      lappend free $arrival
    }
  }
  if {![llength $gated] || ![llength $free]} {
    utl::error FLW 47 "no gated or no free registers on clk"
  }
  return [list [expr {[tcl::mathop::+ {*}$gated] / [llength $gated]}] [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]]
}

while {1} {
  lassign [clock_group_means] gated_mean free_mean
  set delay_buffers {}
  foreach inst [$block getInsts] {
    if {[string match delaybuf_* [$inst getName]]} {
      lappend delay_buffers [$inst getName]
    }
  }
  utl::info FLW 48 [format "clk arrival at SS: gated registers %.1f ps, free registers %.1f ps, %d trunk delay buffers" \
    $gated_mean $free_mean [llength $delay_buffers]]
  if {$free_mean - $gated_mean <= 14.0 || ![llength $delay_buffers]} {
    break
  }
  set inst [$block findInst [lindex $delay_buffers end]]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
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

# Scan input hold margin
# Sign-off read the hold from scan_in[6] into its chain's first register
# -3.9 ps at FF in run P7, although the flow repairs hold at global route
# with a 10 ps margin: that register is clocked 27 ps after the free
# register that the port's input delay follows, through a gate clone. Like
# the SRAM inputs, each chain's first register is repaired with 20 ps more
# hold uncertainty than the specification's 8 ps, in the flow only. It
# applies to every hold check at that register, its data input included.
foreach port [get_ports scan_in*] {
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if {![$pin is_top_level_port]} {
      set clock_pin [get_pins -quiet "[get_full_name [$pin instance]]/CLK"]
      if {[llength $clock_pin]} {
        set_clock_uncertainty -hold 28 $clock_pin
        utl::info FLW 76 "[get_full_name $port] reaches [get_full_name $pin]: 28 ps of hold uncertainty at its clock pin"
      }
    }
  }
}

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
