# ECO on the routed database by threshold-voltage swaps only

# The L, R and SL flavours of a cell share their footprint and pins and
# differ only in the implant layers, so a swap leaves every wire in place
# and needs no routing. Setup misses at SS are mended by faster flavours on
# their paths, hold misses at FF by slower ones where setup has room, and
# slew misses by a faster driver. Timing is read as sign-off reads it: the
# committed functional SDC with scan_en held, and extracted parasitics for
# each corner.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]

unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics
# The flow's final report extracted the same wires, so its SPEF is read for
# each corner. Extracting here would reorder the wires and lose the router's
# patch shapes from the database, and so from the GDS.
read_spef -corner slow $::env(RESULTS_DIR)/6_base.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_base.spef

# Margins, in ps
# Sign-off also times the typical corner, which lies between the two here.
set setup_margin 2.0
set hold_margin 2.0
set setup_room 20.0
set last_room 8.0

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# The search takes its slack limit in ps, and path ends give theirs in seconds
proc path_ends {delay scene limit} {
  return [sta::find_timing_paths -path_delay $delay -scenes $scene -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
}

proc worst_slack {delay scene} {
  set ends [sta::find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return 1.0
  }
  return [[lindex $ends 0] slack]
}

proc report_figures {title} {
  puts $title
  puts "  setup at SS [picoseconds [worst_slack max slow]] ps, [llength [path_ends max slow 0]] endpoints below 0"
  puts "  hold at FF [picoseconds [worst_slack min fast]] ps, [llength [path_ends min fast 0]] endpoints below 0"
  puts "  slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
}

# Flavours
# Faster first: R, then L, then SL. Sequential and clock-tree cells keep
# their flavour, so that clock arrivals stay as built.
set flavours {R L SL}
proc flavour_of {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem flavour]} {
    return [list $stem $flavour]
  }
  return {}
}

proc swappable {inst {flops 0}} {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(ICG|DHL|DLL|TAP|FILL|DECAP)} $master]} {
    return 0
  }
  set sequential [regexp {^(SDF|DFF)} $master]
  if {$sequential && !$flops} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && !($sequential && [[$iterm getMTerm] getName] eq "CLK")} {
      return 0
    }
  }
  return [llength [flavour_of $master]]
}

set swaps [dict create]
proc swap {inst step} {
  lassign [flavour_of [[$inst getMaster] getName]] stem flavour
  set index [expr {[lsearch $::flavours $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavours]} {
    return 0
  }
  set master [[ord::get_db] findMaster "$stem[lindex $::flavours $index]"]
  if {$master eq "NULL"} {
    return 0
  }
  set name [$inst getName]
  if {![dict exists $::swaps $name]} {
    dict set ::swaps $name [[$inst getMaster] getName]
  }
  $inst swapMaster $master
  return 1
}

# Cells that drive a pin of the path
proc path_cells {path_end {flops 0}} {
  set cells {}
  foreach pin [[$path_end path] pins] {
    if {[$pin is_top_level_port] || ![$pin is_driver]} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[swappable $inst $flops]} {
      lappend cells $inst
    }
  }
  return $cells
}

report_figures "Before the ECO"

# Setup at SS
# Every cell on a path below the margin goes one flavour faster, worst
# paths first, until no path is below it or a round swaps nothing.
for {set round 0} {$round < 6} {incr round} {
  set ends [path_ends max slow $setup_margin]
  set count [llength $ends]
  if {!$count} {
    break
  }

  # Path ends last only until the timer's next update, so their cells are
  # read out before any swap
  set cells {}
  foreach path_end [lrange $ends 0 199] {
    lappend cells {*}[path_cells $path_end]
  }
  set swapped 0
  foreach inst [lsort -unique $cells] {
    incr swapped [swap $inst 1]
  }
  utl::info FLW 70 "setup round $round: $count endpoints under $setup_margin ps, $swapped cells faster"
  if {!$swapped} {
    break
  }
}

# Hold at FF
# A cell on a path below the margin goes one flavour slower if the worst
# setup path through it keeps setup_room at SS. Faster cells from the setup
# rounds may have made these misses, and this step takes them back where
# setup allows.
# A second phase takes the launch flops too and asks less setup room, for
# the misses that the first leaves.
foreach {phase room flops} [list 0 $setup_room 0 1 $last_room 1] {
  for {set round 0} {$round < 6} {incr round} {
    set ends [path_ends min fast $hold_margin]
    set count [llength $ends]
    if {!$count} {
      break
    }
    set cells {}
    foreach path_end [lrange $ends 0 499] {
      lappend cells {*}[path_cells $path_end $flops]
    }
    set swapped 0
    foreach inst [lsort -unique $cells] {
      set name [$inst getName]
      set worst 1.0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
          set paths [sta::find_timing_paths -path_delay max -scenes slow -through $pin -group_path_count 1]
          if {[llength $paths]} {
            set worst [expr {min($worst, [[lindex $paths 0] slack])}]
          }
        }
      }
      if {$worst * 1e12 > $room} {
        incr swapped [swap $inst -1]
      }
    }
    utl::info FLW 71 "hold phase $phase round $round: $count endpoints under $hold_margin ps, $swapped cells slower"
    if {!$swapped} {
      break
    }
  }
}

# Slew and capacitance
# The driver of each net over its limit goes to the fastest flavour.
set swapped 0
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set report [sta::redirect_string_end]
foreach line [split $report "\n"] {
  if {[catch {lindex $line end} last] || $last ne "(VIOLATED)"} {
    continue
  }
  set name [lindex $line 0]
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]]
  }
  if {$pin eq "NULL" || $pin eq ""} {
    utl::warn FLW 75 "slew or capacitance miss at $name, a pin not found"
    continue
  }
  if {[$pin is_driver]} {
    set driver $pin
  } else {
    set driver [lindex [sta::net_driver_pins [$pin net]] 0]
  }
  if {$driver eq "" || [$driver is_top_level_port]} {
    continue
  }
  set inst [[sta::sta_to_db_pin $driver] getInst]
  if {[swappable $inst]} {
    while {[swap $inst 1]} {
      incr swapped
    }
  }
}
utl::info FLW 72 "slew: $swapped swaps on drivers of nets over their limit"

# The setup rounds may not undo what hold needs: a last check on both
report_figures "After the ECO"
set counts [dict create]
dict for {name old} $swaps {
  set new [[[$block findInst $name] getMaster] getName]
  if {$new ne $old} {
    dict incr counts "[lindex [flavour_of $old] 1] to [lindex [flavour_of $new] 1]"
  }
}
utl::info FLW 73 "[dict size $swaps] cells swapped: $counts"

set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_* $master] && ![regexp {^(TAP|FILL|DECAP)} $master]} {
    incr total
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
}
utl::info FLW 74 [format "SLVT %d of %d cells (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
