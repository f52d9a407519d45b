# Clock tree figures of the routed block, one mode at one corner

set failures 0

proc fail {what} {
  incr ::failures
  puts "FAIL  $what"
}

proc judge {passed what} {
  if {$passed} {
    puts "PASS  $what"
  } else {
    fail $what
  }
}

proc figure {name value} {
  puts [format "FIGURE %s %.1f" $name $value]
}

proc stop {what} {
  fail $what
  exit 1
}

proc picoseconds {seconds} {
  return [expr {$seconds * 1e12}]
}

# Inputs
foreach name {CLOCK_DB CLOCK_SDC CLOCK_LIBS CLOCK_CORNER} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
set mode [expr {[info exists ::env(CLOCK_MODE)] ? $::env(CLOCK_MODE) : [regsub {^.*_} [file rootname [file tail $::env(CLOCK_SDC)]] {}]}]
set parasitics [expr {[info exists ::env(CLOCK_PARASITICS)] ? $::env(CLOCK_PARASITICS) : "extract"}]
set skew_aim_ps [expr {[info exists ::env(CLOCK_SKEW_AIM_PS)] ? $::env(CLOCK_SKEW_AIM_PS) : 30.0}]
set slew_aim_ps [expr {[info exists ::env(CLOCK_SLEW_AIM_PS)] ? $::env(CLOCK_SLEW_AIM_PS) : 60.0}]
set where "$mode, $corner"
set tag "${mode}_$corner"
foreach path [list $::env(CLOCK_DB) $::env(CLOCK_SDC) {*}$::env(CLOCK_LIBS)] {
  if {![file readable $path]} {
    stop "$path can't be read"
  }
}

# Libraries and database
suppress_message STA 1212
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

# Parasitics
# ASAP7 has one set of extraction rules, so every corner reads the same SPEF.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$parasitics eq "extract"} {
  if {!$routed} {
    stop "[file tail $::env(CLOCK_DB)] has no routed wires to extract"
  }
  if {![info exists ::env(CLOCK_RCX_RULES)] || ![file readable $::env(CLOCK_RCX_RULES)]} {
    stop "CLOCK_RCX_RULES does not name a readable rules file"
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(CLOCK_RCX_RULES)
  file delete [$block getName].totCap
  if {[info exists ::env(CLOCK_SPEF_OUT)]} {
    set spef $::env(CLOCK_SPEF_OUT)
  } else {
    close [file tempfile spef .spef]
  }
  write_spef $spef
  read_spef $spef
  if {![info exists ::env(CLOCK_SPEF_OUT)]} {
    file delete $spef
  }
} elseif {$parasitics eq "estimate"} {
  # Global routes only, for work before detailed routing
  if {$routed} {
    stop "[file tail $::env(CLOCK_DB)] is routed: extract its parasitics instead of estimating them"
  }
  if {![info exists ::env(CLOCK_SET_RC)] || ![file readable $::env(CLOCK_SET_RC)]} {
    stop "CLOCK_SET_RC does not name the platform's layer RC script"
  }
  source $::env(CLOCK_SET_RC)
  estimate_parasitics -global_routing
  puts "NOTE  parasitics estimated from global routes, so every figure below is an estimate"
} else {
  if {![file readable $parasitics]} {
    stop "$parasitics can't be read"
  }
  read_spef $parasitics
}

# Constraints against the built tree
# Clock-path transition limits are noted on their way into OpenSTA.
set clock_path_limits {}
proc ::set_max_transition {args} {
  if {"-clock_path" in $args} {
    set limit [sta::time_ui_sta [lindex $args end-1]]
    foreach object [lindex $args end] {
      if {[catch {sta::object_type $object} type] || $type ne "Clock"} {
        set object [get_clocks $object]
      }
      set name [get_name $object]
      if {![dict exists $::clock_path_limits $name] || $limit < [dict get $::clock_path_limits $name]} {
        dict set ::clock_path_limits $name $limit
      }
    }
  }
  sta::set_max_transition {*}$args
}
set ::clock_tree_built 1
source $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Clock gates held open
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1
# (shift mode), which would leave its registers without a clock arrival. SE
# is set to 0 for this report instead. The gate's rising clock arc has no
# condition, so its delay and slew stay the same.
suppress_message STA 1521
set held_open {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  set enable [get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  if {[sta::pin_sim_logic_value $enable] eq "1"} {
    lappend held_open $enable
  }
}
if {[llength $held_open]} {
  set_case_analysis 0 $held_open
  puts "NOTE  [llength $held_open] clock gates held open by SE are timed with SE at 0"
}
sta::worst_slack_cmd max

# Clock trees
# Each tree runs from the clock's source through buffers, inverters and
# gates to the register and SRAM clock pins, its sinks.
set trees {}
set sinks {}
set sink_clock {}
set driven {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {[$clock is_virtual]} {
    continue
  }
  set tree {}
  set queue {}
  foreach source [get_property $clock sources] {
    dict set tree [get_full_name $source] $source
    lappend queue $source
  }
  while {[llength $queue]} {
    set queue [lassign $queue driver]
    set loads [$driver connected_pin_iterator]
    while {[$loads has_next]} {
      set pin [$loads next]
      if {![$pin is_load] || [$pin is_top_level_port] || ![sta::is_clock $pin]} {
        continue
      }
      dict set driven [get_full_name $driver] 1
      if {[dict exists $tree [get_full_name $pin]]} {
        continue
      }
      dict set tree [get_full_name $pin] $pin
      if {[get_property $pin is_register_clock]} {
        dict set sinks $name [get_full_name $pin] $pin
        dict set sink_clock [get_full_name [$pin instance]] [list $name $pin]
        continue
      }
      set outputs [[$pin instance] pin_iterator]
      while {[$outputs has_next]} {
        set output [$outputs next]
        if {[$output is_driver] && [sta::is_clock $output] && ![dict exists $tree [get_full_name $output]]} {
          dict set tree [get_full_name $output] $output
          lappend queue $output
        }
      }
      $outputs finish
    }
    $loads finish
  }
  dict set trees $name $tree
  if {![dict exists $sinks $name]} {
    fail "$name reaches no register or SRAM clock pin ($where)"
  }
}
if {![dict size $sinks]} {
  stop "no clock reaches a register ($where)"
}

set unclocked 0
foreach pin [all_registers -clock_pins] {
  if {![dict exists $sink_clock [get_full_name [$pin instance]]]} {
    incr unclocked
    if {$unclocked <= 5} {
      puts "  [get_full_name $pin] is on no clock tree"
    }
  }
}
if {$unclocked} {
  fail "$unclocked register clock pins are on no clock tree ($where)"
}

# Clock net parasitics
# Dummy loads of the tree drive no net, so only drivers with loads are judged.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> name] && [dict exists $driven $name]} {
    incr unannotated
    if {$unannotated <= 5} {
      puts "  $name drives a clock net without parasitics"
    }
  }
}
if {$unannotated} {
  stop "$unannotated clock nets carry no parasitics ($where)"
}

# Insertion delay
# A sink's latency is that of the clock edge that triggers it, midway
# between its early and late arrival, which carry the SDC's derates.
set latency {}
set missing 0
foreach clock [dict keys $sinks] {
  set values {}
  dict for {name pin} [dict get $sinks $clock] {
    set active {}
    set edges [[lindex [$pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {"Reg Clk to Q" setup}} {
        lappend active [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
    $edges finish
    set early {}
    set late {}
    foreach transition [lsort -unique $active] {
      foreach side {min max} {
        set paths [[lindex [$pin vertices] 0] path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> source mark] || $source ne $clock} {
            continue
          }
          set arrival [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
          if {$side eq "min"} {
            lappend early $arrival
          } else {
            lappend late $arrival
          }
        }
        $paths finish
      }
    }
    if {![llength $early] || ![llength $late]} {
      incr missing
      if {$missing <= 5} {
        puts "  $name has no propagated arrival of $clock"
      }
      continue
    }
    set value [picoseconds [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2}]]
    dict set latency $name $value
    lappend values $value
  }
  if {![llength $values]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts "$clock: [llength $values] sinks"
  figure insertion_min_${clock}_${tag}_ps [tcl::mathfunc::min {*}$values]
  figure insertion_mean_${clock}_${tag}_ps $mean
  figure insertion_max_${clock}_${tag}_ps [tcl::mathfunc::max {*}$values]
}
if {$missing} {
  fail "$missing clock sinks have no clock arrival ($where)"
}

# Port registers
# Registers and SRAMs that an input reaches through logic alone, or that
# drive an output. The resets are asynchronous at the pins and reach only
# synchronizers, which have no port budget.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ni [concat $clock_ports {rst_n reg_rst_n}]} {
    lappend inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat -trace_arcs enabled] {
  if {![$pin is_top_level_port] && [dict exists $sink_clock [get_full_name [$pin instance]]]} {
    lassign [dict get $sink_clock [get_full_name [$pin instance]]] clock sink
    dict set port_registers $clock [get_full_name $sink] 1
  }
}
foreach pin [get_fanin -to [get_ports -filter "direction == output" *] -startpoints_only -flat -trace_arcs enabled] {
  if {![$pin is_top_level_port] && [dict exists $sink_clock [get_full_name [$pin instance]]]} {
    lassign [dict get $sink_clock [get_full_name [$pin instance]]] clock sink
    dict set port_registers $clock [get_full_name $sink] 1
  }
}

# Port register skew
foreach clock [dict keys $sinks] {
  if {![dict exists $port_registers $clock]} {
    fail "no port register found on $clock ($where)"
    continue
  }
  set ranked {}
  foreach name [dict keys [dict get $port_registers $clock]] {
    if {[dict exists $latency $name]} {
      lappend ranked [list [dict get $latency $name] $name]
    }
  }
  if {![llength $ranked]} {
    fail "no port register on $clock has a clock arrival ($where)"
    continue
  }
  set ranked [lsort -real -index 0 $ranked]
  lassign [lindex $ranked 0] earliest earliest_name
  lassign [lindex $ranked end] latest latest_name
  set skew [expr {$latest - $earliest}]
  puts [format "%s: %d port registers, earliest %.1f ps at %s, latest %.1f ps at %s" \
    $clock [llength $ranked] $earliest $earliest_name $latest $latest_name]
  figure port_skew_${clock}_${tag}_ps $skew
  judge [expr {$skew <= $skew_aim_ps}] [format "%s port register skew %.1f ps, aim %.0f ps (%s)" $clock $skew $skew_aim_ps $where]
}

# Clock slew
# The worse of rise and fall at every pin of each tree, its source included
set worst_slew 0.0
set worst_pin ""
foreach clock [dict keys $trees] {
  set ranked {}
  dict for {name pin} [dict get $trees $clock] {
    lappend ranked [list [picoseconds [sta::time_ui_sta [get_property $pin slew_max]]] $name]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  lassign [lindex $ranked 0] slew name
  puts [format "%s: %d tree pins, worst slew %.1f ps at %s" $clock [llength $ranked] $slew $name]
  foreach entry [lrange $ranked 1 4] {
    puts [format "  %.1f ps at %s" {*}$entry]
  }
  figure clock_slew_${clock}_${tag}_ps $slew
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin $name
  }

  if {[dict exists $clock_path_limits $clock]} {
    set limit [picoseconds [dict get $clock_path_limits $clock]]
    set over 0
    foreach entry $ranked {
      if {[lindex $entry 0] > $limit} {
        incr over
      }
    }
    judge [expr {!$over}] [format "%s clock-path transition: %d of %d tree pins over the SDC's %.1f ps, worst %.1f ps at %s (%s)" \
      $clock $over [llength $ranked] $limit $slew $name $where]
  }
}
if {![dict size $clock_path_limits]} {
  puts "NOTE  [file tail $::env(CLOCK_SDC)] sets no clock-path transition limit"
}
if {$corner eq "typical"} {
  judge [expr {$worst_slew <= $slew_aim_ps}] [format "clock slew %.1f ps at %s, aim %.0f ps at the typical corner (%s)" \
    $worst_slew $worst_pin $slew_aim_ps $where]
}

if {$failures} {
  exit 1
}
