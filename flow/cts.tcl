# Clock tree set-up, before clock_tree_synthesis

# Clock wires
# The platform estimates clock wires at 51 ohm/um. The tree is routed on the
# upper layers, so it is built and timed with M5's resistance instead.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would put the ten SRAMs on a macro tree of their own,
# clocked well ahead of their registers, and hold repair would then pay for the
# gap on every input. Each SRAM leaves the tree here and is hung, after the
# tree is built, on the leaf net of its nearest interface register.
set ::sram_clock_partners {}
set block [ord::get_db_block]
set ungated {}
foreach iterm [[$block findNet clk] getITerms] {
  set inst [$iterm getInst]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set ungated [$inst getName] $inst
  }
}

proc sram_partner {sram ungated} {
  set clock_pin [$sram findITerm clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y

  # Registers that share a net with the SRAM's pins come first
  set candidates {}
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if {[dict exists $ungated $name]} {
        dict set candidates $name [dict get $ungated $name]
      }
    }
  }
  if {![dict size $candidates]} {
    set candidates $ungated
  }

  set best ""
  set best_distance 0
  dict for {name inst} $candidates {
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set partner [sram_partner $inst $ungated]
  if {$partner eq ""} {
    utl::error FLW 40 "no ungated register found for [$inst getName]"
  }
  lappend ::sram_clock_partners [list [$inst getName] [$partner getName]]
  $clock_pin disconnect
}
utl::info FLW 41 "[llength $::sram_clock_partners] SRAM clock pins taken off the tree"
