# Scan chain reorder by clock leaf, after the tree is built

set block [ord::get_db_block]

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_first_stage {inst} {
  return [regexp {(^|\.)stage1(\$|\\?\[|$)} [$inst getName]]
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Scan flops behind a net, also through buffers that repair put on a link
proc scan_load {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] || $depth >= 4} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[scan_load $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Buffers between a net and the scan inputs behind it
proc link_buffers {net {depth 0}} {
  set found {}
  if {$depth >= 4} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst] && ![string match scan_out_buffer_* [$inst getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [llength [scan_load $output [expr {$depth + 1}]]]} {
        lappend found $inst {*}[link_buffers $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Whether a net reaches a pin directly or through buffers
proc reaches {net target {depth 0}} {
  if {[$target getNet] eq $net} {
    return 1
  }
  if {$depth >= 4} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst] && $inst ne [$target getInst]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [reaches $output $target [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc leaf_of {flop} {
  return [[[$flop findITerm CLK] getNet] getName]
}

proc flop_center {flop} {
  lassign [[$flop findITerm CLK] getAvgXY] found x y
  return [list $x $y]
}

proc hop_length {from to} {
  lassign [flop_center $from] x1 y1
  lassign [flop_center $to] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Earliest clock arrival of a leaf, in ps, taken at one of its clock pins
set ::leaf_arrival [dict create]
proc arrival_of {leaf flop} {
  if {![dict exists $::leaf_arrival $leaf]} {
    set arrival [get_property [sta::find_pin "[$flop getName]/CLK"] arrival_min_rise]
    if {![string is double -strict $arrival]} {
      utl::error FLW 53 "no clock arrival at [$flop getName]/CLK"
    }
    dict set ::leaf_arrival $leaf $arrival
  }
  return [dict get $::leaf_arrival $leaf]
}

# Hops between leaves, and the hold exposure of those where the capture leaf
# is clocked later than the launch leaf
proc chain_figures {order} {
  set crossings 0
  set exposure 0.0
  set wire 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    set from [lindex $order [expr {$i - 1}]]
    set to [lindex $order $i]
    incr wire [hop_length $from $to]
    set launch [leaf_of $from]
    set capture [leaf_of $to]
    if {$launch ne $capture} {
      incr crossings
      set skew [expr {[arrival_of $capture $to] - [arrival_of $launch $from]}]
      set exposure [expr {$exposure + max(0.0, $skew)}]
    }
  }
  return [list $crossings $exposure $wire]
}

# One chain from its scan_in buffer to its scan_out buffer
proc trace_chain {index} {
  set block [ord::get_db_block]
  set head [$block findInst "scan_in_buffer_$index"]
  set tail [$block findInst "scan_out_buffer_$index"]
  if {$head eq "NULL" || $tail eq "NULL"} {
    utl::error FLW 50 "chain $index has no scan_in or scan_out buffer"
  }
  set head_net [[$head findITerm Y] getNet]
  set order {}
  set net $head_net
  while {1} {
    set next [scan_load $net]
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1 || [llength $order] > 20000} {
      utl::error FLW 51 "chain $index branches or loops at [$net getName]"
    }
    set flop [lindex $next 0]
    lappend order $flop
    set net [[$flop findITerm QN] getNet]
  }
  if {![reaches $net [$tail findITerm A]]} {
    utl::error FLW 52 "chain $index does not end at scan_out_buffer_$index"
  }
  return [list $head_net $tail $order]
}

set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  lappend chains [list $index {*}[trace_chain $index]]
}
if {[llength $chains] == 0} {
  utl::error FLW 54 "no scan chains found"
}

# New order of one chain
# A synchronizer first stage stays bound to the flop after it, so the pair
# moves as one unit and its first stage never reaches scan_out. Units are
# grouped by the leaf of their first flop, the groups are ordered by their
# median place on the stitched path, and a group keeps the stitched order of
# its own units, which follows the band east and back west.
proc reorder {order swap_wire_limit} {
  set units {}
  for {set i 0} {$i < [llength $order]} {incr i} {
    set flop [lindex $order $i]
    if {[is_first_stage $flop] && $i + 1 < [llength $order]} {
      lappend units [list $i [list $flop [lindex $order [expr {$i + 1}]]]]
      incr i
    } else {
      lappend units [list $i [list $flop]]
    }
  }

  set groups [dict create]
  foreach unit $units {
    dict lappend groups [leaf_of [lindex $unit 1 0]] $unit
  }
  set keyed {}
  dict for {leaf members} $groups {
    set places [lsort -integer [lmap unit $members {lindex $unit 0}]]
    set median [lindex $places [expr {[llength $places] / 2}]]
    set flops {}
    foreach unit [lsort -integer -index 0 $members] {
      lappend flops {*}[lindex $unit 1]
    }
    lappend keyed [list $median $flops]
  }
  set sequence [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]

  # Hold-safe crossings
  # Where a group launches into a later-clocked group, the two are swapped if
  # that lowers the hold exposure of the three hops around them and adds at
  # most 15 um of wire.
  for {set pass 0} {$pass < 4} {incr pass} {
    set swaps 0
    for {set i 0} {$i + 1 < [llength $sequence]} {incr i} {
      set window_start [expr {max(0, $i - 1)}]
      set window_end [expr {min([llength $sequence] - 1, $i + 2)}]
      set before [lrange $sequence $window_start $window_end]
      set after $before
      set k [expr {$i - $window_start}]
      lset after $k [lindex $before [expr {$k + 1}]]
      lset after [expr {$k + 1}] [lindex $before $k]
      lassign [chain_figures [concat {*}$before]] crossings_before exposure_before wire_before
      lassign [chain_figures [concat {*}$after]] crossings_after exposure_after wire_after
      if {$exposure_after < $exposure_before - 1.0 && $wire_after - $wire_before <= $swap_wire_limit} {
        set sequence [lreplace $sequence $window_start $window_end {*}$after]
        incr swaps
      }
    }
    if {$swaps == 0} {
      break
    }
  }
  return [concat {*}$sequence]
}

# Rewiring by odb
# Every SI of the chain and the scan_out buffer are taken off first. A QN
# left without loads loses its net, and a QN that had none gets a new one.
proc rewire {index head_net tail order} {
  set block [ord::get_db_block]
  set buffers [link_buffers $head_net]
  foreach flop $order {
    set net [[$flop findITerm QN] getNet]
    if {$net ne "NULL"} {
      lappend buffers {*}[link_buffers $net]
    }
  }
  set old_tail [[$tail findITerm A] getNet]
  for {set depth 0} {$depth < 4 && $old_tail ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$old_tail getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    lappend buffers [$driver getInst]
    set old_tail [[[$driver getInst] findITerm A] getNet]
  }
  set buffers [lsort -unique $buffers]
  foreach flop $order {
    [$flop findITerm SI] disconnect
  }
  [$tail findITerm A] disconnect

  set link $head_net
  foreach flop $order {
    [$flop findITerm SI] connect $link
    set link [[$flop findITerm QN] getNet]
    if {$link eq "NULL"} {
      set name "scan_link_${index}_[$flop getId]"
      for {set suffix 1} {[$block findNet $name] ne "NULL"} {incr suffix} {
        set name "scan_link_${index}_[$flop getId]_$suffix"
      }
      set link [odb::dbNet_create $block $name]
      [$flop findITerm QN] connect $link
    }
  }
  [$tail findITerm A] connect $link

  # Buffers that repair put on the old links now drive nothing
  set removed 0
  for {set pass 0} {$pass < 4} {incr pass} {
    set kept {}
    foreach inst $buffers {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        incr removed
      } else {
        lappend kept $inst
      }
    }
    if {[llength $kept] == [llength $buffers]} {
      break
    }
    set buffers $kept
  }

  foreach flop $order {
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      $output disconnect
      odb::dbNet_destroy $net
      incr removed
    }
  }
  return $removed
}

# Reorder and report
set total_before {0 0.0 0}
set total_after {0 0.0 0}
foreach chain $chains {
  lassign $chain index head_net tail order
  set before [chain_figures $order]
  set new_order [reorder $order [expr {15 * [$block getDbUnitsPerMicron]}]]
  if {[lsort $new_order] ne [lsort $order]} {
    utl::error FLW 55 "chain $index lost or gained flops in the reorder"
  }
  set removed [rewire $index $head_net $tail $new_order]
  set rewired [lindex [trace_chain $index] 2]
  if {$rewired ne $new_order} {
    utl::error FLW 58 "chain $index does not trace back in its new order"
  }
  set after [chain_figures $rewired]
  utl::info FLW 56 [format \
    "chain %d: %d flops, hops across leaves %d -> %d, hold exposure %.0f -> %.0f ps, wire %.0f -> %.0f um, %d buffers and nets removed" \
    $index [llength $order] [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1] \
    [expr {[lindex $before 2] / double([$block getDbUnitsPerMicron])}] \
    [expr {[lindex $after 2] / double([$block getDbUnitsPerMicron])}] $removed]
  for {set k 0} {$k < 3} {incr k} {
    lset total_before $k [expr {[lindex $total_before $k] + [lindex $before $k]}]
    lset total_after $k [expr {[lindex $total_after $k] + [lindex $after $k]}]
  }
}
utl::info FLW 57 [format "scan hops across leaves: %d before, %d after (hold exposure %.0f -> %.0f ps)" \
  [lindex $total_before 0] [lindex $total_after 0] [lindex $total_before 1] [lindex $total_after 1]]

estimate_parasitics -placement
