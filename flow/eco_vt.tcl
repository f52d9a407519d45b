# ECO on the routed database by threshold-voltage swaps only, one corner a session

# The L, R and SL flavours of a cell share their footprint and pins and
# differ only in the implant layers, so a swap leaves every wire in place
# and needs no routing. Setup misses at SS are mended by faster flavours on
# their paths, hold misses at FF by slower ones where setup has room, and
# slew misses by a faster driver. Timing is read as sign-off reads it: the
# committed functional SDC with scan_en held, the flow's extracted
# parasitics, and the libraries of one corner only. With the slow and the
# fast corner loaded in one session, the fast view read hold 2.8 ps worse
# than sign-off on run P9's database (-0.3 against +2.5 ps), so each step
# is a session of its own, and flow/eco_vt.sh runs them in turn.
#
# ECO_VT_STEP is one of
#   setup       at SS: setup rounds and slew swaps; writes the database
#   hold_list   at FF: the swappable cells on hold paths under the margin,
#               into ECO_VT_CANDIDATES (first line: the endpoint count)
#   hold_apply  at SS: each listed cell one flavour slower where its worst
#               setup path keeps the phase's room; writes the database
#   report      at the corner loaded: the figures, and at SS the swaps and
#               the SLVT share
# Every swap is appended to ECO_VT_SWAPS as "cell old-master new-master".

foreach name {ECO_VT_STEP ECO_VT_CORNER ECO_VT_LIBS ECO_VT_DB ECO_VT_SPEF ECO_VT_SWAPS FUNC_SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 77 "$name is not set"
  }
}
set step $::env(ECO_VT_STEP)
set corner $::env(ECO_VT_CORNER)
set expected [dict create setup slow hold_list fast hold_apply slow]
if {[dict exists $expected $step] && [dict get $expected $step] ne $corner} {
  utl::error FLW 77 "step $step runs at [dict get $expected $step], not at $corner"
}
if {![dict exists $expected $step] && $step ne "report"} {
  utl::error FLW 77 "ECO_VT_STEP is $step, not setup, hold_list, hold_apply or report"
}

suppress_message STA 1212
suppress_message STA 1010
foreach lib $::env(ECO_VT_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_VT_DB)
set block [ord::get_db_block]
# The flow's final report extracted the same wires, so its SPEF is read.
# Extracting here would reorder the wires and lose the router's patch shapes
# from the database, and so from the GDS.
read_spef $::env(ECO_VT_SPEF)

# Functional mode as sign-off times it: scan_en and scan_mode held low
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Margins, in ps. Sign-off also times the typical corner, which lies
# between the two here.
set setup_margin 2.0
set hold_margin 2.0
# Setup room at SS that a hold swap must leave, by phase: phase 0 swaps
# logic cells only, phase 1 the launch flops too, for what phase 0 leaves.
set rooms {20.0 8.0}

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# The search takes its slack limit in ps, and path ends give theirs in seconds
proc path_ends {delay limit} {
  return [sta::find_timing_paths -path_delay $delay -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
}

proc worst_slack {delay} {
  set ends [sta::find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return 1.0
  }
  return [[lindex $ends 0] slack]
}

proc report_figures {title} {
  puts "$title at $::corner"
  puts "  setup [picoseconds [worst_slack max]] ps, [llength [path_ends max 0]] endpoints below 0"
  puts "  hold [picoseconds [worst_slack min]] ps, [llength [path_ends min 0]] endpoints below 0"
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

set swap_file [open $::env(ECO_VT_SWAPS) a]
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
  puts $::swap_file "[$inst getName] [[$inst getMaster] getName] [$master getName]"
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

proc phase {} {
  if {![info exists ::env(ECO_VT_PHASE)] || $::env(ECO_VT_PHASE) ni {0 1}} {
    utl::error FLW 77 "ECO_VT_PHASE must be 0 or 1 for $::step"
  }
  return $::env(ECO_VT_PHASE)
}

proc candidates_file {} {
  if {![info exists ::env(ECO_VT_CANDIDATES)] || $::env(ECO_VT_CANDIDATES) eq ""} {
    utl::error FLW 77 "ECO_VT_CANDIDATES is not set for $::step"
  }
  return $::env(ECO_VT_CANDIDATES)
}

switch $step {
  setup {
    report_figures "Before the ECO"

    # Every cell on a path below the margin goes one flavour faster, worst
    # paths first, until no path is below it or a round swaps nothing.
    for {set round 0} {$round < 6} {incr round} {
      set ends [path_ends max $setup_margin]
      set count [llength $ends]
      if {!$count} {
        break
      }
      # Path ends last only until the timer's next update, so their cells
      # are read out before any swap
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

    # Slew and capacitance: the driver of each net over its limit goes to
    # the fastest flavour.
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
    report_figures "After the setup step"
    close $swap_file
    write_db $::env(ECO_VT_DB)
  }

  hold_list {
    # The swappable cells on every path below the margin, worst first
    set phase [phase]
    set ends [path_ends min $hold_margin]
    set cells {}
    foreach path_end [lrange $ends 0 499] {
      foreach inst [path_cells $path_end $phase] {
        lappend cells [$inst getName]
      }
    }
    set cells [lsort -unique $cells]
    set out [open [candidates_file] w]
    puts $out "# endpoints [llength $ends]"
    foreach name $cells {
      puts $out $name
    }
    close $out
    utl::info FLW 71 "hold phase $phase at FF: [llength $ends] endpoints under $hold_margin ps\
      (worst [picoseconds [worst_slack min]] ps), [llength $cells] cells on their paths"
    close $swap_file
  }

  hold_apply {
    # A listed cell goes one flavour slower if the worst setup path through
    # it keeps the phase's room at SS. Faster cells from the setup step may
    # have made these misses, and this takes them back where setup allows.
    set phase [phase]
    set room [lindex $rooms $phase]
    set in [open [candidates_file]]
    set names [lrange [split [string trim [read $in]] "\n"] 1 end]
    close $in
    set swapped 0
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 78 "listed cell $name is not in the database"
      }
      set worst 1.0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set pin [sta::find_pin "$name/[[$iterm getMTerm] getName]"]
          set paths [sta::find_timing_paths -path_delay max -through $pin -group_path_count 1]
          if {[llength $paths]} {
            set worst [expr {min($worst, [[lindex $paths 0] slack])}]
          }
        }
      }
      if {$worst * 1e12 > $room} {
        incr swapped [swap $inst -1]
      }
    }
    utl::info FLW 71 "hold phase $phase at SS: [llength $names] cells listed, $swapped slower with $room ps of setup room,\
      setup now [picoseconds [worst_slack max]] ps"
    close $swap_file
    write_db $::env(ECO_VT_DB)
  }

  report {
    report_figures "After the ECO"
    close $swap_file
    if {$corner ne "slow"} {
      exit
    }
    # Each cell's first master against its master now
    set first [dict create]
    set in [open $::env(ECO_VT_SWAPS)]
    # Cell names hold backslashes and brackets, so a line is split on
    # white space and not read as a Tcl list
    foreach line [split [string trim [read $in]] "\n"] {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] != 3} {
        utl::error FLW 78 "unreadable line in $::env(ECO_VT_SWAPS): $line"
      }
      if {![dict exists $first [lindex $fields 0]]} {
        dict set first [lindex $fields 0] [lindex $fields 1]
      }
    }
    close $in
    set counts [dict create]
    dict for {name old} $first {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 78 "swapped cell $name is not in the database"
      }
      set new [[$inst getMaster] getName]
      if {$new ne $old} {
        dict incr counts "[lindex [flavour_of $old] 1] to [lindex [flavour_of $new] 1]"
      }
    }
    set changed 0
    dict for {key value} $counts {
      incr changed $value
    }
    utl::info FLW 73 "$changed cells of another flavour after the ECO: $counts"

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
  }
}
