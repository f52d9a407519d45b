# ECO on the routed database: residual hold, slew and setup repair, then
# routing of the changed nets only

# The repair step works on the routed database. The route step starts again
# from the repaired DEF, because with held nets (below) the router crashed at
# its end (updateDbAccessPoints) in a session read from the routed database,
# and not in one read from the DEF.
source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(ECO_STEP) eq "repair"} {
  load_design 5_route.odb 5_route.sdc
} else {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $::env(RESULTS_DIR)/5_4_eco_repaired.def
  read_sdc $::env(RESULTS_DIR)/5_route.sdc
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set step_start [clock seconds]
proc step_done {name} {
  set now [clock seconds]
  utl::info FLW 69 [format "%s took %d s" $name [expr {$now - $::step_start}]]
  set ::step_start $now
}

# Path ends last only until the next search, so each is read at once
proc worst_path {delay scene} {
  set path [lindex [sta::find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack] 0]
  return [format "%.1f ps at %s" [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
}

proc report_figures {title} {
  puts $title
  foreach scene {slow fast} {
    set setup [worst_path max $scene]
    set hold [worst_path min $scene]
    set misses [llength [sta::find_timing_paths -path_delay min -scenes $scene -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0]]
    puts "  $scene: setup $setup, hold $hold, $misses hold endpoints below 0"
  }
  puts "  slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
  report_tns -digits 1
}

# Extracted parasitics
# The platform gives M8 and M9 no resistance, and extraction needs one for
# the macros' straps. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X

# One set of rules serves both corners. Each corner reads the SPEF itself,
# since a single read leaves the fast corner's hold a few ps off.
proc read_extraction {spef} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

if {$::env(ECO_STEP) eq "repair"} {
  read_extraction $::env(RESULTS_DIR)/5_4_eco_before.spef
  report_figures "Before the ECO"
  step_done "Extraction"

  # Places and connections before repair
  proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [lsort $pins]
  }

  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set signatures [$net getName] [net_signature $net]
    }
  }
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }

  remove_fillers

  # Slew, capacitance and setup
  # New nets carry no parasitics until the final extraction (EST-0027), so the
  # repair sees them as short. The margins cover that.
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning

  # Hold, at both corners
  # Sign-off also times hold at the typical corner, which this session does not
  # load, so repair aims 2 ps above zero. A larger margin costs buffers and
  # nets to route (on run P4, 49 buffers at none, 88 at 2 ps, 214 at 5 ps).
  set hold_margin 2
  repair_timing -hold -hold_margin $hold_margin -verbose
  step_done "Repair"

  # Last hold misses
  # repair_timing -hold can leave a few endpoints (RSZ-0064). Each gets a delay
  # cell just ahead of it, if its setup slack has 60 ps to give.
  set delay_cell HB1xp67_ASAP7_75t_L
  set delay_count 0
  set refused [dict create]
  for {set pass 0} {$pass < 4} {incr pass} {
    set misses [lmap path [sta::find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
      $path pin
    }]
    if {![llength $misses]} {
      break
    }
    foreach pin $misses {
      set name [get_full_name $pin]
      if {[dict exists $refused $name]} {
        continue
      }
      if {[$pin is_top_level_port]} {
        utl::warn FLW 67 "Output $name keeps its hold miss"
        dict set refused $name 1
        continue
      }
      set setup [lindex [sta::find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1] 0]
      if {$setup ne "" && [$setup slack] < 60e-12} {
        utl::warn FLW 64 "$name keeps its hold miss, its setup slack is only [format %.1f [expr {[$setup slack] * 1e12}]] ps"
        dict set refused $name 1
        continue
      }
      insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $name] \
        -buffer_name eco_hold_delay_$delay_count -net_name eco_hold_net_$delay_count
      incr delay_count
    }
  }
  utl::info FLW 65 "$delay_count delay cells inserted ahead of hold endpoints"
  step_done "Delay cells"

  # Legalizing
  # Every cell that is neither new nor resized is locked, so that only those
  # move. Cells the repair left alone then keep their wires.
  set locked {}
  set inserted 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name]} {
      incr inserted
      continue
    }
    if {[lindex [dict get $places $name] 2] ne [[$inst getMaster] getName]} {
      incr resized
      continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  step_done "Legalizing"

  # Nets whose pins changed or moved lose their wires and are routed again
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
      lappend moved $inst
    }
  }
  set dirty [dict create]
  foreach inst $moved {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set dirty [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
      dict set dirty $name $net
    }
  }
  dict for {name net} $dirty {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set moved_existing [expr {[llength $moved] - $inserted - $resized}]
  utl::info FLW 60 "$inserted cells inserted, $resized resized, $moved_existing others moved, [dict size $dirty] nets to route again"

  set cell_list [open $::env(RESULTS_DIR)/5_4_eco_cells.txt w]
  foreach inst $moved {
    puts $cell_list [$inst getName]
  }
  close $cell_list
  write_def $::env(RESULTS_DIR)/5_4_eco_repaired.def
  step_done "Writing the repaired DEF"
  exit
}


# Held wiring
# The router takes up every net that it can route, at the cost of a first
# detailed route (on run P4, 24 GB at 4 threads and still in the first fifth
# of its first pass after 20 minutes). So every routed signal net is held as
# special wiring, a copy of its own wire, which the router keeps as it is.
# The wire itself is detached, since the router drops the wires of special
# nets, and attached again after.
# Held nets lose their guides, because the router reads the guides of every
# net (DRT-0218 on a special one), and nothing after routing reads them.
#
# A held wire on M1 to M3 over a new or moved cell can leave the router no
# way to its pins (shorts on M2 that no iteration mends), so such nets are
# not held but routed again as well. The repair step lists those cells.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set changed_cells [dict create]
set cell_list [open $::env(RESULTS_DIR)/5_4_eco_cells.txt]
foreach name [split [string trim [read $cell_list]] \n] {
  set box [[$block findInst $name] getBBox]
  dict set changed_cells $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $cell_list
set cells_by_row [dict create]
dict for {name box} $changed_cells {
  lassign $box x1 y1 x2 y2
  for {set row [expr {$y1 / $row_height}]} {$row <= $y2 / $row_height} {incr row} {
    dict lappend cells_by_row $row $box
  }
}

proc over_changed_cell {shape} {
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getVia]
    }
    if {[[$via getBottomLayer] getRoutingLevel] > 2} {
      return 0
    }
  } elseif {[[$shape getTechLayer] getRoutingLevel] > 3} {
    return 0
  }
  set x1 [$shape xMin]
  set y1 [$shape yMin]
  set x2 [$shape xMax]
  set y2 [$shape yMax]
  for {set row [expr {$y1 / $::row_height}]} {$row <= $y2 / $::row_height} {incr row} {
    if {![dict exists $::cells_by_row $row]} {
      continue
    }
    foreach box [dict get $::cells_by_row $row] {
      lassign $box left bottom right top
      if {$x1 < $right && $x2 > $left && $y1 < $top && $y2 > $bottom} {
        return 1
      }
    }
  }
  return 0
}

set path_iterator [odb::new_dbWirePathItr]
set wire_path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
proc hold_net {net} {
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  $::path_iterator begin $wire
  while {[$::path_iterator getNextPath $::wire_path]} {
    while {[$::path_iterator getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      if {[over_changed_cell $shape]} {
        odb::dbSWire_destroy $swire
        odb::dbWire_destroy $wire
        return ""
      }
      if {[$shape isVia]} {
        set point [$::path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  return $wire
}

proc release_net {net} {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}

set held [dict create]
set neighbours 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set wire [hold_net $net]
  if {$wire eq ""} {
    incr neighbours
  } else {
    dict set held [$net getName] [list $net $wire]
  }
}
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [concat [$net getITerms] [$net getBTerms]]] > 1} {
    incr routed
  }
}
utl::info FLW 68 "[dict size $held] nets held as special wiring, $routed to route ($neighbours of them over changed cells)"
step_done "Holding wires"

# Routing of the changed nets
# The global route sees only the changed nets, the held ones as blockages.
# The router can stop with DRT-1231 (a pin without an access point) on a net
# that the ECO did not touch. Those nets are released without their wires,
# and both routers run once more.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -congestion_iterations 10 -allow_congestion -verbose
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 20 -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
if {[catch {detailed_route {*}$route_args} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  set named 0
  foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
    if {![dict exists $held $word]} {
      continue
    }
    lassign [dict get $held $word] net wire
    release_net $net
    odb::dbWire_destroy $wire
    dict unset held $word
    incr named
  }
  if {!$named} {
    error "DRT-1231 named no held net: $message"
  }
  utl::warn FLW 66 "DRT-1231 on $named nets, which are routed again"
  global_route -congestion_iterations 10 -allow_congestion -verbose
  detailed_route {*}$route_args
}
dict for {name held_net} $held {
  lassign $held_net net wire
  release_net $net
  $wire attach $net
}
if {[file exists $::env(REPORTS_DIR)/5_4_eco_drc.rpt] && [file size $::env(REPORTS_DIR)/5_4_eco_drc.rpt] > 0} {
  error "The ECO's detailed route left violations, see 5_4_eco_drc.rpt"
}
if {![design_is_routed]} {
  error "The ECO left unrouted nets"
}
step_done "Detailed route"

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

read_extraction $::env(RESULTS_DIR)/5_4_eco_after.spef
report_figures "After the ECO"
step_done "Final extraction"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
