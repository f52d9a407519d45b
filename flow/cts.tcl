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

# Clock-gate split
# One gate per enable leaves gates with up to 960 registers, whose subtrees
# sit two or three buffer levels deeper than the ungated registers, and the
# tree builder balances them only coarsely. Each gate is cloned instead, one
# clone per placed cluster of at most gate_cluster_size registers, so that
# every gate is a leaf driver about as deep as the builder's own cluster
# buffers. The clones share the gate's clock, enable and test enable.
set gate_cluster_size 24

proc split_cluster {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign $sink iterm x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_cluster [lrange $sorted $half end] $limit]]
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set clusters [split_cluster $sinks $gate_cluster_size]
  set master [$gate getMaster]
  set index 0
  foreach cluster $clusters {
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      lassign $sink iterm x y
      incr sum_x $x
      incr sum_y $y
    }
    set center_x [expr {$sum_x / [llength $cluster]}]
    set center_y [expr {$sum_y / [llength $cluster]}]
    if {$index == 0} {
      set driver $gate
    } else {
      set driver [odb::dbInst_create $block $master "[$gate getName]_split$index"]
      foreach pin {CLK ENA SE} {
        [$driver findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated_net getName]_split$index"]
      $net setSigType CLOCK
      [$driver findITerm GCLK] connect $net
      foreach sink $cluster {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $driver setLocation $center_x $center_y
    $driver setPlacementStatus PLACED
    incr index
  }
}
global_connect
utl::info FLW 43 "[llength $gates] clock gates split into [expr {[llength $gates] + $clones}] by cluster"
