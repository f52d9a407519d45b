# Port-register clock balance on the routed database, one corner a session

# The clk port registers of the index and outlier streams sit in the east on
# the free registers' trunk and come up to 34 ps after those of the
# activation stream in the west at SS (run P8), over the project's aim of
# 30 ps. The gap grows from the tree stage's estimate to the routed wires,
# so it is closed here, on extracted parasitics: a clock buffer above the
# latest port register goes from the L to the SL flavour, which shares its
# footprint and pins, so no wire moves. Only the slow corner's libraries are
# loaded, as sign-off times one corner at a time.
#
# ECO_CLOCK_STEP=balance swaps buffers at the corner loaded until the spread
# is within ECO_CLOCK_TARGET_PS, writes the database back and lists the
# swaps in ECO_CLOCK_SWAPS. ECO_CLOCK_STEP=report gives the spread and the
# worst setup and hold at the corner loaded, for the other corners.
#
# Port registers and their clock arrivals are taken as
# scripts/clock_report.tcl takes them: a register that an input other than
# a clock or reset reaches through logic, or that drives an output; its
# arrival is midway between its early and its late clock arrival.

foreach name {ECO_CLOCK_STEP ECO_CLOCK_DB ECO_CLOCK_SPEF ECO_CLOCK_LIBS ECO_CLOCK_CORNER FUNC_SDC} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    utl::error FLW 80 "$name is not set"
  }
}
set step $::env(ECO_CLOCK_STEP)
set corner $::env(ECO_CLOCK_CORNER)
set target_ps [expr {[info exists ::env(ECO_CLOCK_TARGET_PS)] ? $::env(ECO_CLOCK_TARGET_PS) : 24.0}]
# A buffer is swapped only if every port register below it comes at least
# this much after the earliest one, so that none becomes the new earliest.
set gap_ps 12.0
set max_swaps 60

suppress_message STA 1212
foreach lib $::env(ECO_CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_CLOCK_DB)
set block [ord::get_db_block]
read_spef $::env(ECO_CLOCK_SPEF)

# Functional mode as sign-off times it: scan_en and scan_mode held low
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
source $::env(FUNC_SDC)
set_propagated_clock [all_clocks]

# Port registers of clk, by their clock pins
set excluded {clk reg_clk rst_n reg_rst_n}
set inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ni $excluded} {
    lappend inputs $port
  }
}
proc clock_pin_of {pin} {
  set inst [$pin instance]
  foreach candidate [get_pins -of_objects $inst -filter "direction == input"] {
    if {[get_property $candidate is_register_clock]} {
      return $candidate
    }
  }
  return ""
}
set clock_pins {}
foreach pin [concat \
    [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] \
    [get_fanin -to [get_ports -filter "direction == output" *] -startpoints_only -flat -trace_arcs enabled]] {
  if {[$pin is_top_level_port]} {
    continue
  }
  set clock_pin [clock_pin_of $pin]
  if {$clock_pin ne ""} {
    dict set clock_pins [get_full_name $clock_pin] $clock_pin
  }
}

# Midway between the early and the late arrival of clk's rising edge
proc arrival_ps {pin} {
  set early {}
  set late {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
        if {$side eq "min"} {
          lappend early [$path arrival]
        } else {
          lappend late [$path arrival]
        }
      }
    }
    $paths finish
  }
  if {![llength $early] || ![llength $late]} {
    return ""
  }
  return [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2 * 1e12}]
}

proc arrivals {} {
  sta::worst_slack_cmd max
  set ranked {}
  dict for {name pin} $::clock_pins {
    set value [arrival_ps $pin]
    if {$value ne ""} {
      lappend ranked [list $name $value]
    }
  }
  return [lsort -real -index 1 $ranked]
}

# Clock drivers from a register's clock pin up to the port
proc drivers_of {pin} {
  set drivers {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver eq ""} {
      break
    }
    set inst [$driver instance]
    lappend drivers [get_full_name $inst]
    set pin ""
    foreach input [get_pins -of_objects $inst -filter "direction == input"] {
      if {[sta::is_clock $input]} {
        set pin $input
        break
      }
    }
    if {$pin eq ""} {
      break
    }
  }
  return $drivers
}

proc spread_line {ranked} {
  lassign [lindex $ranked 0] first_name first
  lassign [lindex $ranked end] last_name last
  return [format "%.1f ps (%d port registers, earliest %.1f ps at %s, latest %.1f ps at %s)" \
    [expr {$last - $first}] [llength $ranked] $first $first_name $last $last_name]
}

proc worst_ps {delay} {
  set ends [sta::find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return "none"
  }
  return [format %.1f [expr {[[lindex $ends 0] slack] * 1e12}]]
}

set ranked [arrivals]
if {[llength $ranked] < 2} {
  utl::error FLW 81 "fewer than two clk port registers have a clock arrival at $corner"
}
if {$step eq "report"} {
  utl::info FLW 82 "clk port-register spread at $corner: [spread_line $ranked]"
  utl::info FLW 83 "worst setup [worst_ps max] ps, worst hold [worst_ps min] ps at $corner"
  exit
}
if {$step ne "balance"} {
  utl::error FLW 84 "ECO_CLOCK_STEP is $step, not balance or report"
}
utl::info FLW 82 "clk port-register spread at $corner before: [spread_line $ranked]"
utl::info FLW 83 "worst setup [worst_ps max] ps, worst hold [worst_ps min] ps at $corner before"

# Below each clock driver, the port registers that it clocks
set below {}
dict for {name pin} $clock_pins {
  foreach driver [drivers_of $pin] {
    dict lappend below $driver $name
  }
}

# The latest port register's nearest L buffer goes to SL, unless a port
# register below it is within gap_ps of the earliest; then the next one up.
set swaps {}
while {1} {
  lassign [lindex $ranked 0] first_name first
  lassign [lindex $ranked end] last_name last
  if {$last - $first <= $target_ps} {
    break
  }
  if {[llength $swaps] >= $max_swaps} {
    utl::warn FLW 85 "stopped after $max_swaps swaps"
    break
  }
  set arrival [dict create {*}[concat {*}$ranked]]
  set chosen ""
  foreach driver [drivers_of [dict get $clock_pins $last_name]] {
    set inst [$block findInst $driver]
    if {![regexp {^(BUF.*_ASAP7_75t_)L$} [[$inst getMaster] getName] -> stem]} {
      continue
    }
    set lowest [tcl::mathfunc::min {*}[lmap name [dict get $below $driver] {dict get $arrival $name}]]
    if {$lowest >= $first + $gap_ps} {
      set chosen $driver
      break
    }
  }
  if {$chosen eq ""} {
    utl::warn FLW 86 "no clock buffer above $last_name can be made faster"
    break
  }
  replace_cell $chosen ${stem}SL
  lappend swaps $chosen
  set ranked [arrivals]
}

utl::info FLW 87 "[llength $swaps] clock buffers from L to SL: [join $swaps { }]"
utl::info FLW 82 "clk port-register spread at $corner after: [spread_line $ranked]"
utl::info FLW 83 "worst setup [worst_ps max] ps, worst hold [worst_ps min] ps at $corner after"
if {[info exists ::env(ECO_CLOCK_SWAPS)]} {
  set out [open $::env(ECO_CLOCK_SWAPS) w]
  puts $out [join $swaps "\n"]
  close $out
}
write_db $::env(ECO_CLOCK_DB)
