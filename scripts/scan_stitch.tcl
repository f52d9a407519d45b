# Scan stitching by location after global placement

set block [ord::get_db_block]

# Clock port behind a clock pin, through buffers, inverters and clock gates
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
        break
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} {
      set next [$inst findITerm A]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc is_first_stage {inst} {
  return [regexp {(^|\.)stage1(\$|\\?\[|$)} [$inst getName]]
}

# Domains
set domains [dict create clk {} reg_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domains $root]} {
    utl::error FLW 30 "[$inst getName] is clocked from '$root', which is neither clk nor reg_clk"
  }
  dict lappend domains $root $inst
}

# Split one domain's flops into chains of equal length. Each chain takes a
# horizontal band of the flops, runs east along its lower half and back west
# along its upper half, so that both ends lie near the scan pins on the west
# edge.
proc domain_chains {flops count} {
  set by_height {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend by_height [list $y $x $inst]
  }
  set by_height [lsort -integer -index 0 $by_height]
  set total [llength $by_height]
  set chains {}
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set size [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    set band [lrange $by_height $start [expr {$start + $size - 1}]]
    incr start $size

    set half [expr {($size + 1) / 2}]
    set outward [lsort -integer -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set homeward [lsort -integer -decreasing -index 1 [lrange $band $half end]]
    set order {}
    foreach entry [concat $outward $homeward] {
      lappend order [lindex $entry 2]
    }

    lappend chains $order
  }
  return [pair_stages $chains]
}

# The register name without the cell suffix that synthesis appends
proc register_name {inst} {
  regsub {\$.*$} [$inst getName] {} name
  return $name
}

# A synchronizer's first stage is followed on its chain by its own second
# stage, so that it feeds no other flop, and it never drives scan_out.
proc pair_stages {chains} {
  set places {}
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set order [lindex $chains $chain]
    for {set i 0} {$i < [llength $order]} {incr i} {
      dict set places [register_name [lindex $order $i]] [list $chain $i]
    }
  }
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    for {set i 0} {$i < [llength [lindex $chains $chain]]} {incr i} {
      set first [lindex $chains $chain $i]
      if {![is_first_stage $first]} {
        continue
      }
      regsub {(^|\.)stage1(\\?\[|$)} [register_name $first] {\1stage2\2} partner
      if {![dict exists $places $partner]} {
        continue
      }
      if {$i == [llength [lindex $chains $chain]] - 1} {
        set chains [swap_places $chains $chain $i $chain [expr {$i - 1}]]
        dict set places [register_name [lindex $chains $chain $i]] [list $chain $i]
        incr i -1
        dict set places [register_name $first] [list $chain $i]
      }
      lassign [dict get $places $partner] other j
      set target [expr {$i + 1}]
      set displaced [register_name [lindex $chains $chain $target]]
      set chains [swap_places $chains $chain $target $other $j]
      dict set places $partner [list $chain $target]
      dict set places $displaced [list $other $j]
    }
  }
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set last [expr {[llength [lindex $chains $chain]] - 1}]
    if {[is_first_stage [lindex $chains $chain $last]]} {
      set chains [swap_places $chains $chain $last $chain [expr {$last - 1}]]
    }
  }
  return $chains
}

proc swap_places {chains chain i other j} {
  set a [lindex $chains $chain $i]
  set b [lindex $chains $other $j]
  lset chains $chain $i $b
  lset chains $other $j $a
  return $chains
}

# Chains on clk come first, then the one on reg_clk (scan_in[7])
set chains {}
foreach {domain count} [list clk $::env(SCAN_CHAINS_CLK) reg_clk $::env(SCAN_CHAINS_REG_CLK)] {
  set flops [dict get $domains $domain]
  if {[llength $flops] < $count} {
    utl::error FLW 31 "$domain has [llength $flops] scan flops for $count chains"
  }
  foreach order [domain_chains $flops $count] {
    lappend chains [list $domain $order]
  }
}

# A tie cell or port buffer left driving nothing is removed, with the tie
# cell behind such a buffer
proc remove_orphan {inst} {
  if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
    return
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
        return
      }
    }
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
      remove_orphan [[lindex [$net getITerms] 0] getInst]
    }
  }
}

proc port_buffer {name location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
  return [list $x $y]
}

# Stitching
set index 0
foreach chain $chains {
  lassign $chain domain order

  # Chain head behind its own scan_in buffer
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  if {$scan_in eq "NULL"} {
    utl::error FLW 32 "no port scan_in\[$index\] for chain $index"
  }
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $in_net
  }
  foreach load [$in_net getITerms] {
    $load disconnect
    remove_orphan [$load getInst]
  }
  set head_buffer [port_buffer "scan_in_buffer_$index" [pin_location $scan_in]]
  [$head_buffer findITerm A] connect $in_net
  set link [odb::dbNet_create $block "scan_link_${index}_0"]
  [$head_buffer findITerm Y] connect $link

  # SDFH has only QN, so the chain inverts at every flop
  foreach flop $order {
    [$flop findITerm SI] connect $link
    set link [[$flop findITerm QN] getNet]
    if {$link eq "NULL"} {
      set link [odb::dbNet_create $block "scan_link_${index}_[$flop getId]"]
      [$flop findITerm QN] connect $link
    }
  }

  # The last QN replaces the tie cell on scan_out, behind a port buffer
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_out eq "NULL"} {
    utl::error FLW 33 "no port scan_out\[$index\] for chain $index"
  }
  set out_net [$scan_out getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$index\]"]
    $scan_out connect $out_net
  }
  foreach driver [$out_net getITerms] {
    $driver disconnect
    remove_orphan [$driver getInst]
  }
  set tail_buffer [port_buffer "scan_out_buffer_$index" [pin_location $scan_out]]
  [$tail_buffer findITerm A] connect $link
  [$tail_buffer findITerm Y] connect $out_net

  utl::info FLW 34 [format "chain %d on %s: %d flops, %s to %s" $index $domain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  incr index
}

# Every SI must now be on a chain
set open 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr open
  }
}
if {$open} {
  utl::error FLW 35 "$open scan flops are on no chain"
}

global_connect
