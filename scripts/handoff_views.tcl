# LEF abstract and supply-connected netlist of the final database

proc stop {what} {
  puts "FAIL  $what"
  exit 1
}

foreach name {HANDOFF_DB HANDOFF_OUT HANDOFF_TOP_SIGNAL_LAYER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set digits [string length [expr {$dbu - 1}]]
set die [$block getDieArea]

proc microns {value} {
  return [format "%.*f" $::digits [expr {$value / double($::dbu)}]]
}

proc rect {box} {
  return "RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
}

# Layers
# Signals are routed up to the flow's top signal layer, and everything in
# the outline below it is obstructed. The routing layers above it carry
# only the supply straps, which become the VDD and VSS pins.
set signal_layers {}
set supply_layers {}
set above 0
foreach layer [$tech getLayers] {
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
if {!$above || ![llength $supply_layers]} {
  stop "no routing layer above $::env(HANDOFF_TOP_SIGNAL_LAYER) in the technology"
}

# No cell may bring its own shapes onto the supply layers, since the
# abstract would not show them
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] in $supply_layers} {
      stop "[$master getName] has shapes on [$layer getName]"
    }
  }
}

# Supply shapes on the supply layers
# Straps (STRIPE) are the pins. The other shapes there are the landings of
# the via stacks under the top straps, each a few tens of nanometres long.
# They are obstructed, merged into one rectangle per column.
set pin_shapes {}
set columns {}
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
      if {$layer ni $supply_layers} {
        continue
      }
      if {[$box getWireShapeType] eq "STRIPE"} {
        dict lappend pin_shapes [$net getName] [list $layer [rect $box]]
      } else {
        set key [list $layer [$box xMin] [$box xMax]]
        if {[dict exists $columns $key]} {
          lassign [dict get $columns $key] bottom top
          dict set columns $key [list [expr {min($bottom, [$box yMin])}] [expr {max($top, [$box yMax])}]]
        } else {
          dict set columns $key [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
}

# LEF abstract
set top [$block getName]
set lef [open $::env(HANDOFF_OUT)/$top.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "UNITS"
puts $lef "  DATABASE MICRONS $dbu ;"
puts $lef "END UNITS"
puts $lef ""
puts $lef "# Written by scripts/handoff_views.tcl from [file tail $::env(HANDOFF_DB)]"
puts $lef "MACRO $top"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $top 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"

foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set name [$bterm getName]
  set use [$bterm getSigType]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION [$bterm getIoType] ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  if {$use in {POWER GROUND}} {
    if {![dict exists $pin_shapes $name]} {
      stop "$name has no straps on [join $supply_layers { or }]"
    }
    set shapes [lsort -index 0 [dict get $pin_shapes $name]]
  } else {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [rect $box]]
      }
    }
    if {![llength $shapes]} {
      stop "$name has no pin shape"
    }
  }
  set current ""
  foreach shape $shapes {
    lassign $shape layer text
    if {$layer ne $current} {
      puts $lef "      LAYER $layer ;"
      set current $layer
    }
    puts $lef "        $text"
  }
  puts $lef "    END"
  puts $lef "  END $name"
}

puts $lef "  OBS"
foreach layer $signal_layers {
  puts $lef "    LAYER $layer ;"
  puts $lef "      [rect $die]"
}
set current ""
foreach key [lsort -index 0 [dict keys $columns]] {
  lassign $key layer left right
  lassign [dict get $columns $key] bottom top_edge
  if {$layer ne $current} {
    puts $lef "    LAYER $layer ;"
    set current $layer
  }
  puts $lef "      RECT [microns $left] [microns $bottom] [microns $right] [microns $top_edge] ;"
}
puts $lef "  END"
puts $lef "END $top"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

# Netlist with supply connections
# Cells without signal pins (fill, decap, taps) are left out, as in the
# flow's final netlist.
set physical {}
foreach master [dict keys $masters] {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_OUT)/$top.pg.v

puts "[file tail $::env(HANDOFF_OUT)/$top.lef]: [llength [$block getBTerms]] pins,\
  [llength [join [dict values $pin_shapes]]] supply straps on\
  [join [lsort -unique [lmap shape [join [dict values $pin_shapes]] { lindex $shape 0 }]] { and }],\
  obstructions on [join $signal_layers { }] and [dict size $columns] via columns"
