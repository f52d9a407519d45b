# Read-back of the LEF abstract against the final database

set failures 0
set passes 0

proc check {condition what} {
  if {[uplevel 1 [list expr $condition]]} {
    incr ::passes
  } else {
    incr ::failures
    puts "FAIL  $what"
  }
}

proc stop {what} {
  puts "FAIL  $what"
  exit 1
}

foreach name {HANDOFF_TECH_LEF HANDOFF_LEF HANDOFF_DB HANDOFF_TOP_SIGNAL_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set abstract [file tail $::env(HANDOFF_LEF)]

# The final database, in a database of its own
set design_db [odb::dbDatabase_create]
odb::read_db $design_db $::env(HANDOFF_DB)
set block [[$design_db getChip] getBlock]
set top [$block getName]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# The abstract as the top level reads it
if {[catch {read_lef -tech $::env(HANDOFF_TECH_LEF)} message]} {
  stop "the technology LEF can't be read: $message"
}
if {[catch {read_lef -library $::env(HANDOFF_LEF)} message]} {
  stop "$abstract can't be read: $message"
}
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  stop "$abstract has no macro $top"
}
set lef_dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc shape {layer box units} {
  return [format "%s %.4f %.4f %.4f %.4f" $layer [expr {[$box xMin] / double($units)}] \
    [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

# Outline
check {[$master getType] eq "BLOCK"} "$abstract: $top is of class [$master getType], not BLOCK"
set width [expr {[$master getWidth] / double($lef_dbu)}]
set height [expr {[$master getHeight] / double($lef_dbu)}]
check {abs($width - [$die dx] / double($dbu)) < 1e-6 && abs($height - [$die dy] / double($dbu)) < 1e-6} \
  "$abstract: size $width x $height um, the die is [expr {[$die dx] / double($dbu)}] x [expr {[$die dy] / double($dbu)}] um"

# Layers, as the views were written
set signal_layers {}
set supply_layers {}
set above 0
foreach layer [[$design_db getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {$above} {
    lappend supply_layers [$layer getName]
  } else {
    lappend signal_layers [$layer getName]
  }
  if {[$layer getName] eq $::env(HANDOFF_TOP_SIGNAL_LAYER)} {
    set above 1
  }
}

# Supply shapes of the database on the supply layers
set straps {}
set landings {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $supply_layers} {
        continue
      }
      set text [shape [[$box getTechLayer] getName] $box $dbu]
      if {[$box getWireShapeType] eq "STRIPE"} {
        dict lappend straps [$net getName] $text
      } else {
        lappend landings $text
      }
    }
  }
}

# Pins
set lef_pins {}
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [shape [[$box getTechLayer] getName] $box $lef_dbu]
    }
  }
  dict set lef_pins [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $shapes]]
}
set edges [list 0.0000 [format %.4f [expr {[$die dx] / double($dbu)}]] 0.0000 [format %.4f [expr {[$die dy] / double($dbu)}]]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $lef_pins $name]} {
    check 0 "$abstract has no pin $name"
    continue
  }
  lassign [dict get $lef_pins $name] direction use shapes
  check {$direction eq [$bterm getIoType]} "$abstract: $name is $direction, the database has [$bterm getIoType]"
  check {$use eq [$bterm getSigType]} "$abstract: $name is USE $use, the database has [$bterm getSigType]"
  if {[$bterm getSigType] in {POWER GROUND}} {
    set expected [expr {[dict exists $straps $name] ? [lsort [dict get $straps $name]] : {}}]
    check {[llength $expected] && $shapes eq $expected} \
      "$abstract: $name has [llength $shapes] shapes, the database has [llength $expected] straps on [join $supply_layers { and }]"
    continue
  }
  set expected {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend expected [shape [[$box getTechLayer] getName] $box $dbu]
    }
  }
  check {$shapes eq [lsort $expected]} "$abstract: $name is at {$shapes}, the database has it at {[lsort $expected]}"
  foreach text $shapes {
    lassign $text layer left bottom right upper
    check {[lindex $edges 0] in [list $left] || [lindex $edges 1] in [list $right] ||
           [lindex $edges 2] in [list $bottom] || [lindex $edges 3] in [list $upper]} \
      "$abstract: $name on $layer at $left $bottom does not reach the outline"
  }
}
dict for {name pin} $lef_pins {
  check {[$block findBTerm $name] ne "NULL"} "$abstract has a pin $name that the database lacks"
}

# Obstructions
# The whole outline is obstructed on every signal layer, and on the supply
# layers every database shape that is not a pin must lie in an obstruction.
set obstructions {}
foreach box [$master getObstructions] {
  dict lappend obstructions [[$box getTechLayer] getName] [lrange [shape - $box $lef_dbu] 1 end]
}
foreach layer $signal_layers {
  set covered 0
  if {[dict exists $obstructions $layer]} {
    foreach rect [dict get $obstructions $layer] {
      lassign $rect left bottom right upper
      if {$left <= 0 && $bottom <= 0 && $right >= [lindex $edges 1] && $upper >= [lindex $edges 3]} {
        set covered 1
      }
    }
  }
  check {$covered} "$abstract: the outline is not obstructed on $layer"
}
set uncovered 0
foreach text $landings {
  lassign $text layer left bottom right upper
  set inside 0
  if {[dict exists $obstructions $layer]} {
    foreach rect [dict get $obstructions $layer] {
      lassign $rect x0 y0 x1 y1
      if {$left >= $x0 && $bottom >= $y0 && $right <= $x1 && $upper <= $y1} {
        set inside 1
        break
      }
    }
  }
  if {!$inside} {
    incr uncovered
    if {$uncovered <= 5} {
      puts "FAIL  $abstract: the supply shape $text is neither a pin nor obstructed"
    }
  }
}
check {$uncovered == 0} "$abstract: $uncovered supply shapes on [join $supply_layers { and }] are neither pins nor obstructed"

if {$failures} {
  puts "FAIL  $abstract: $failures of [expr {$passes + $failures}] checks failed"
  exit 1
}
puts "PASS  $abstract reads with the technology LEF: [dict size $lef_pins] pins as in the database, supply straps on\
  [join [lsort -unique [lmap text [concat {*}[dict values $straps]] { lindex $text 0 }]] { and }],\
  the outline obstructed on [join $signal_layers { }]"
