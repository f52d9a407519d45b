# M8 and M9 supply straps against the grid of the specification

set lines {}
set errors 0

proc report {line} {
  lappend ::lines $line
  puts $line
}

proc microns {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Writes the report and leaves with the verdict, the only PASS or FAIL line
proc finish {verdict detail} {
  report "STRAP CHECK $verdict  $detail"
  if {[info exists ::env(STRAP_CHECK_REPORT)] && $::env(STRAP_CHECK_REPORT) ne ""} {
    if {[catch {
      file mkdir [file dirname $::env(STRAP_CHECK_REPORT)]
      set file [open $::env(STRAP_CHECK_REPORT) w]
      puts $file [join $::lines "\n"]
      close $file
    } message]} {
      puts "STRAP CHECK FAIL  report not written: $message"
      exit 1
    }
  }
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# Faults of one rail and layer are listed below its count line
proc bad {rail layer kind what} {
  incr ::errors
  dict incr ::counts $rail,$layer,$kind
  dict lappend ::faults $rail,$layer "  $kind: $what"
}

# Strap centres are measured from the core's lower left corner at (1.08,
# 1.08) um, which puts M9 VDD at x = 2.08 + 5k um as the specification has
# it. The M8 offsets are the power grid's own, VDD on the rails at odd
# multiples of the 0.27 um row height and VSS 0.81 um above it.
set grid {
  M9 {direction vertical width 1.4 pitch 5.0 VDD 1.0 VSS 3.5}
  M8 {direction horizontal width 0.3 pitch 1.62 VDD 1.35 VSS 2.16}
}
# Shorter wires are via pads (0.19 um on M8), not straps
set strap_length 5.0

set status [catch {
  foreach name {STRAP_CHECK_DB STRAP_CHECK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      error "$name is not set"
    }
  }
  if {![file readable $::env(STRAP_CHECK_DB)]} {
    error "$::env(STRAP_CHECK_DB) can't be read"
  }
  read_db $::env(STRAP_CHECK_DB)
  report "database $::env(STRAP_CHECK_DB)"

  # Edit hook for the failing cases, in memory only
  if {[info exists ::env(STRAP_CHECK_EDIT)] && $::env(STRAP_CHECK_EDIT) ne ""} {
    report "edit $::env(STRAP_CHECK_EDIT)"
    source $::env(STRAP_CHECK_EDIT)
  }

  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  if {[$core dx] <= 0 || [$core dy] <= 0} {
    error "the database has no core area"
  }
  report "core x = [microns [$core xMin]] to [microns [$core xMax]] um, y = [microns [$core yMin]] to [microns [$core yMax]] um"

  set nets {}
  foreach rail {VDD VSS} {
    set net [$block findNet $rail]
    if {$net eq "NULL" || $net eq ""} {
      error "no net $rail"
    }
    dict set nets $rail $net
  }

  set summary {}
  set counts {}
  set faults {}
  dict for {layer_name layer_grid} $grid {
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL" || $layer eq ""} {
      error "no layer $layer_name"
    }
    set vertical [expr {[dict get $layer_grid direction] eq "vertical"}]
    set width [expr {round([dict get $layer_grid width] * $dbu)}]
    set pitch [expr {round([dict get $layer_grid pitch] * $dbu)}]
    set axis [expr {$vertical ? "x" : "y"}]
    if {$vertical} {
      set cross_min [$core xMin]
      set cross_max [$core xMax]
      set along_min [$core yMin]
      set along_max [$core yMax]
    } else {
      set cross_min [$core yMin]
      set cross_max [$core yMax]
      set along_min [$core xMin]
      set along_max [$core xMax]
    }

    # Expected slots, each strap wholly inside the core
    # Keys are doubled centres, so that odd widths stay in whole database units.
    set slots {}
    foreach rail {VDD VSS} {
      set centre [expr {$cross_min + round([dict get $layer_grid $rail] * $dbu)}]
      set count 0
      while {$centre + $width / 2.0 <= $cross_max} {
        dict set slots [expr {2 * $centre}] $rail
        incr count
        incr centre $pitch
      }
      dict set expected $rail $count
      report [format "%s %s slots at %s = %s + %sk um, k = 0 to %d, %s um wide, %s = %s to %s um" \
        $layer_name $rail $axis [microns [expr {$cross_min + round([dict get $layer_grid $rail] * $dbu)}]] \
        [microns $pitch] [expr {$count - 1}] [microns $width] [expr {$vertical ? "y" : "x"}] \
        [microns $along_min] [microns $along_max]]
    }

    # Strap segments of both rails
    foreach rail {VDD VSS} {
      set segments {}
      set pads 0
      foreach swire [[dict get $nets $rail] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer} {
            continue
          }
          if {$vertical} {
            set segment [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
          } else {
            set segment [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
          }
          lassign $segment low high start end
          if {$end - $start >= $strap_length * $dbu} {
            lappend segments $segment
          } elseif {$high - $low >= $strap_length * $dbu} {
            bad $rail $layer_name extra "$rail $layer_name wire across the straps at [expr {$vertical ? "y" : "x"}] = [microns [expr {($start + $end) / 2.0}]] um"
          } else {
            incr pads
          }
        }
      }
      dict set pad_counts $rail $pads

      # Segments whose cross ranges overlap form one strap
      set straps {}
      set strap {}
      foreach segment [lsort -integer -index 0 $segments] {
        lassign $segment low high
        if {[llength $strap] && $low < [dict get $strap high]} {
          dict set strap high [expr {max($high, [dict get $strap high])}]
          dict lappend strap segments $segment
        } else {
          if {[llength $strap]} {
            lappend straps $strap
          }
          set strap [dict create low $low high $high segments [list $segment]]
        }
      }
      if {[llength $strap]} {
        lappend straps $strap
      }
      dict set found_straps $rail $straps
    }

    # Each strap against its slot
    foreach rail {VDD VSS} {
      set taken {}
      set ok 0
      foreach strap [dict get $found_straps $rail] {
        set low [dict get $strap low]
        set high [dict get $strap high]
        set doubled [expr {$low + $high}]
        set where "$rail $layer_name strap at $axis = [microns [expr {$doubled / 2.0}]] um"

        if {![dict exists $slots $doubled]} {
          set nearest ""
          dict for {slot slot_rail} $slots {
            if {$slot_rail eq $rail && ($nearest eq "" || abs($slot - $doubled) < abs($nearest - $doubled))} {
              set nearest $slot
            }
          }
          set note ""
          if {$nearest ne ""} {
            set note ", [microns [expr {abs($doubled - $nearest) / 2.0}]] um off the slot at $axis = [microns [expr {$nearest / 2.0}]] um"
          }
          bad $rail $layer_name extra "$where, off the pattern$note"
          continue
        }
        if {[dict get $slots $doubled] ne $rail} {
          bad $rail $layer_name "wrong net" "$where, in a [dict get $slots $doubled] slot"
          continue
        }
        if {[dict exists $taken $doubled]} {
          bad $rail $layer_name extra "$where, a second strap in one slot"
          continue
        }
        dict set taken $doubled 1
        set good 1

        # Width of every piece
        set widths {}
        foreach segment [dict get $strap segments] {
          lassign $segment segment_low segment_high
          if {$segment_low != $low || $segment_high != $high || $high - $low != $width} {
            lappend widths [microns [expr {$segment_high - $segment_low}]]
          }
        }
        if {[llength $widths]} {
          bad $rail $layer_name "wrong width" "$where has pieces [join [lsort -unique $widths] {, }] um wide, [microns $width] um expected"
          set good 0
        }

        # Extent, after merging touching pieces
        set pieces {}
        foreach segment [lsort -integer -index 2 [dict get $strap segments]] {
          lassign [lrange $segment 2 3] start end
          if {[llength $pieces] && $start <= [lindex $pieces end 1]} {
            lset pieces end 1 [expr {max($end, [lindex $pieces end 1])}]
          } else {
            lappend pieces [list $start $end]
          }
        }
        set covered 0
        foreach piece $pieces {
          if {[lindex $piece 0] <= $along_min && [lindex $piece 1] >= $along_max} {
            set covered 1
          }
        }
        if {!$covered} {
          set spans {}
          foreach piece $pieces {
            lappend spans "[microns [lindex $piece 0]] to [microns [lindex $piece 1]]"
          }
          set along [expr {$vertical ? "y" : "x"}]
          bad $rail $layer_name short "$where covers $along = [join $spans {, }] um, core $along = [microns $along_min] to [microns $along_max] um"
          set good 0
        }
        incr ok $good
      }

      dict for {slot slot_rail} $slots {
        if {$slot_rail eq $rail && ![dict exists $taken $slot]} {
          bad $rail $layer_name missing "$rail $layer_name strap at $axis = [microns [expr {$slot / 2.0}]] um"
        }
      }

      set found [llength [dict get $found_straps $rail]]
      if {$found == 0} {
        bad $rail $layer_name none "no $rail straps on $layer_name"
      }
      set line [format "%s %s  expected %d  found %d  good %d" $layer_name $rail [dict get $expected $rail] $found $ok]
      foreach kind {missing extra "wrong net" short "wrong width"} {
        set count [expr {[dict exists $counts $rail,$layer_name,$kind] ? [dict get $counts $rail,$layer_name,$kind] : 0}]
        append line "  $kind $count"
      }
      report "$line  (via pads ignored [dict get $pad_counts $rail])"
      if {[dict exists $faults $rail,$layer_name]} {
        foreach fault [dict get $faults $rail,$layer_name] {
          report $fault
        }
      }
      lappend summary "$layer_name $rail $ok/[dict get $expected $rail]"
    }
  }
} message]

if {$status} {
  finish FAIL "error: $message"
}
if {$errors} {
  finish FAIL "faults $errors ([join $summary {, }] good)"
}
finish PASS [join $summary {, }]
