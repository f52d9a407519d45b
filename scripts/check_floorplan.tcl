# Floorplan and scan targets against the placed design and the flow's settings

set failures 0
set passes 0

proc check {condition what} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passes
    puts "pass  $what"
  } else {
    incr ::failures
    puts "FAIL  $what"
  }
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

foreach name {FLOOR_RESULTS FLOOR_CONFIG} {
  if {![info exists ::env($name)]} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set floorplan_odb $::env(FLOOR_RESULTS)/2_floorplan.odb
set placed_odb $::env(FLOOR_RESULTS)/3_place.odb
set synth_odb $::env(FLOOR_RESULTS)/1_synth.odb
foreach path [list $synth_odb $floorplan_odb $placed_odb $::env(FLOOR_CONFIG)] {
  if {![file exists $path]} {
    puts "FAIL  $path is missing"
    exit 1
  }
}

# Flow settings
# Only plain assignments are read, which is all that the checked ones are.
set settings {}
set file [open $::env(FLOOR_CONFIG)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file

proc setting {name} {
  if {![dict exists $::settings $name]} {
    check 0 "$name is set in $::env(FLOOR_CONFIG)"
    return ""
  }
  return [dict get $::settings $name]
}

check {[setting MAX_ROUTING_LAYER] eq "M7"} "signals stop at M7 (MAX_ROUTING_LAYER [setting MAX_ROUTING_LAYER])"
check {[setting MIN_ROUTING_LAYER] in {M1 M2}} "signals start at M1 or M2 (MIN_ROUTING_LAYER [setting MIN_ROUTING_LAYER])"
check {[setting PIN_LAYERS_NORTH_SOUTH] eq "M5 M7"} "north and south pins on M5 and M7 ([setting PIN_LAYERS_NORTH_SOUTH])"
check {[setting PIN_LAYERS_WEST] eq "M4 M6"} "west pins on M4 and M6 ([setting PIN_LAYERS_WEST])"

# Starting utilization
# The synthesized cells and the macros over the core, as the outline was set
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_odb
set floorplan [[$floorplan_db getChip] getBlock]
set dbu [$floorplan getDbUnitsPerMicron]
set core [$floorplan getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / $dbu}]
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_odb
set cell_area 0.0
foreach inst [[[$synth_db getChip] getBlock] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] / double($dbu) * [$master getHeight] / $dbu}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
check {[setting CORE_UTILIZATION_TARGET] == 46} "the outline is sized for 46% (CORE_UTILIZATION_TARGET [setting CORE_UTILIZATION_TARGET])"
check {abs($utilization - 46) <= 0.5} [format "starting utilization %.2f%% (46%%, within half a point)" $utilization]

# Outline
read_db $placed_odb
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect [expr {$core_width / $core_height}]
puts [format "core %.2f x %.2f um, aspect %.2f" $core_width $core_height $aspect]

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check {[llength $macros] == 10} "[llength $macros] SRAM macros (8 banks, codebook, accumulator)"

set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  check {[$inst getOrient] in {R0 MY}} "$name is in [$inst getOrient] (R0 or MY, pins on M4 at a vertical edge)"
  check {[$inst isFixed]} "$name is fixed ([$inst getPlacementStatus])"
  check {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
    "$name lies inside the core"
  check {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0} "$name is on the manufacturing grid"
  check {[microns [expr {[$box yMin] - [$core yMin]}]] < $row_height} "$name stands on the south core edge"
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$other getId] > [$inst getId] && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      check 0 "$name overlaps [$other getName]"
    }
  }
}

# The accumulator sets the core height and closes the east end
foreach inst $macros {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    set box [$inst getBBox]
    check {[microns [expr {[$core yMax] - [$box yMax]}]] < $row_height && [$box xMax] == [$core xMax]} \
      "[$inst getName] spans the core height at the east end"
  }
}

# Bank pin edges face each other across shared channels
set pin_edges {}
foreach inst $macros {
  if {[[$inst getMaster] getName] ne "fakeram7_256x32"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    lappend pin_edges [list [microns [$box xMax]] east [$inst getName]]
  } else {
    lappend pin_edges [list [microns [$box xMin]] west [$inst getName]]
  }
}
set pin_edges [lsort -real -index 0 $pin_edges]
set paired 0
foreach {first second} $pin_edges {
  if {[lindex $first 1] eq "east" && [lindex $second 1] eq "west"} {
    set channel [expr {[lindex $second 0] - [lindex $first 0]}]
    if {abs($channel - 8.0) < 0.5} {
      incr paired
    }
  }
}
check {$paired == 4} "$paired of 4 bank pairs face a shared 8 um channel"

# Macro halos and pin-edge keep-outs
set halo [expr {round([setting MACRO_ROWS_HALO_X] * [$block getDbUnitsPerMicron])}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
        [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
      incr intruders
      break
    }
  }
}
check {$intruders == 0} "$intruders cells lie within [setting MACRO_ROWS_HALO_X] um of a macro"

foreach macro $macros {
  set box [$macro getBBox]
  set edge [expr {[$macro getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set found 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage isSoft] && ([$area xMin] == $edge || [$area xMax] == $edge) &&
        [$area yMin] <= [$box yMin] && [$area yMax] >= [$box yMax]} {
      set found 1
    }
  }
  check $found "soft keep-out along the pin edge of [$macro getName]"
}

# Pins by interface and edge
set north {index_* act_* outlier_* clk rst_n}
set south {result_*}
set west {reg_* scan_*}
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set edge none
  foreach pattern $north { if {[string match $pattern $name]} { set edge top } }
  foreach pattern $south { if {[string match $pattern $name]} { set edge bottom } }
  foreach pattern $west { if {[string match $pattern $name]} { set edge left } }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend misplaced "$name (no pin)"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  switch $edge {
    top {
      set ok [expr {[$box yMax] == [$die yMax] && $layer in {M5 M7}}]
    }
    bottom {
      set ok [expr {[$box yMin] == [$die yMin] && $layer in {M5 M7}}]
    }
    left {
      set ok [expr {[$box xMin] == [$die xMin] && $layer in {M4 M6}}]
    }
    default {
      set ok 0
    }
  }
  if {!$ok} {
    lappend misplaced "$name ($layer)"
  }
  if {$name in {clk rst_n}} {
    set middle [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]
    check {abs($middle / [$die dx] - 0.5) < 0.05} "$name enters at the middle of the north edge"
  }
}
check {![llength $misplaced]} "pins on their interface's edge and layers ([llength $misplaced] misplaced: [lrange $misplaced 0 5])"

# Scan flops and chains
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set next [[$driver getInst] findITerm CLK]
    if {$next eq "NULL"} {
      set next [[$driver getInst] findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

set plain_registers 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    incr plain_registers
  }
  if {[string match SDFH* $master]} {
    dict set scan_flops [$inst getName] 0
  }
}
check {$plain_registers == 0} "$plain_registers registers are not scan flops"

# The next flop's SI or the scan_out port behind a net, through any buffers
# that placement or repair put on the link
proc chain_step {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop [$iterm getInst]]
    }
  }
  if {$depth < 8} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          set found [chain_step [$output getNet] [expr {$depth + 1}]]
          if {[llength $found]} {
            return $found
          }
        }
      }
    }
  }
  return {}
}

set lengths [dict create clk {} reg_clk {}]
for {set index 0} {$index < 8} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
  set flops {}
  set domains {}
  set end ""
  while {$net ne "NULL" && [llength $flops] <= [dict size $scan_flops]} {
    set step [chain_step $net 0]
    if {![llength $step]} {
      break
    }
    lassign $step kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    lappend flops $object
    dict incr scan_flops [$object getName]
    dict set domains [clock_root [$object findITerm CLK]] 1
    set net [[$object findITerm QN] getNet]
  }
  set domain [lindex [dict keys $domains] 0]
  set last [lindex $flops end]
  check {$end eq "scan_out\[$index\]" && [dict size $domains] == 1} \
    "chain $index runs from scan_in\[$index\] to [expr {$end eq "" ? "nowhere" : $end}] through [llength $flops] flops on [dict keys $domains]"
  if {$last ne ""} {
    check {![regexp {(^|\.)stage1(\$|\\?\[|$)} [$last getName]]} "chain $index does not end on a synchronizer's first stage"
  }
  if {[dict exists $lengths $domain]} {
    dict lappend lengths $domain [llength $flops]
  }
}

set unchained 0
set repeated 0
dict for {name count} $scan_flops {
  if {$count == 0} {
    incr unchained
  } elseif {$count > 1} {
    incr repeated
  }
}
check {$unchained == 0 && $repeated == 0} "[dict size $scan_flops] scan flops, $unchained on no chain, $repeated on more than one"

foreach {domain count} [list clk [setting SCAN_CHAINS_CLK] reg_clk [setting SCAN_CHAINS_REG_CLK]] {
  set found [dict get $lengths $domain]
  set spread [expr {[llength $found] ? [tcl::mathfunc::max {*}$found] - [tcl::mathfunc::min {*}$found] : 0}]
  check {[llength $found] == $count && $spread <= 1} "$domain has [llength $found] chains of $found flops (expected $count, equal within one)"
}

# Supply straps and pins
set straps {}
set strays 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set long [expr {max([$box getDX], [$box getDY]) > 2 * [$block getDbUnitsPerMicron]}]
      if {$layer in {M8 M9} && $long} {
        dict set straps $layer [expr {[$box getDX] > [$box getDY] ? "horizontal" : "vertical"}] 1
      } elseif {$layer in {M3 M4 M5 M6 M7} && $long} {
        set over_macro 0
        foreach macro $macros {
          set area [$macro getBBox]
          if {[$box xMin] >= [$area xMin] - $halo && [$box xMax] <= [$area xMax] + $halo &&
              [$box yMin] >= [$area yMin] - $halo && [$box yMax] <= [$area yMax] + $halo} {
            set over_macro 1
          }
        }
        if {!$over_macro} {
          incr strays
        }
      }
    }
  }
}
check {[dict exists $straps M8 horizontal] && ![dict exists $straps M8 vertical]} "supply straps on M8 run horizontally"
check {[dict exists $straps M9 vertical] && ![dict exists $straps M9 horizontal]} "supply straps on M9 run vertically"
check {$strays == 0} "$strays supply wires on M3 to M7 lie outside the SRAM grids and their halos"
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set supply_pins [[$box getTechLayer] getName] 1
      }
    }
  }
}
check {[dict keys $supply_pins] eq "M9"} "block supply pins on [dict keys $supply_pins] (M9)"

puts "$passes passed, $failures failed"
if {$failures} {
  exit 1
}
