# Power of the final netlist at one corner, from the workload's activity

set failures 0

proc fail {what} {
  incr ::failures
  puts "FAIL  $what"
}

proc stop {what} {
  fail $what
  exit 1
}

foreach name {POWER_CORNER POWER_LIBS POWER_NETLIST POWER_SPEF POWER_SDC POWER_SAIF POWER_SCOPE
              POWER_CLOCK POWER_SUPPLY POWER_MACRO_MW POWER_ANNOTATION_MIN POWER_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach path [list $::env(POWER_NETLIST) $::env(POWER_SPEF) $::env(POWER_SDC) $::env(POWER_SAIF) {*}$::env(POWER_LIBS)] {
  if {![file readable $path]} {
    stop "$path can't be read"
  }
}
set corner $::env(POWER_CORNER)
set out [file normalize $::env(POWER_OUT)]

# Libraries, netlist and parasitics
suppress_msg 1212
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_verilog $::env(POWER_NETLIST)
link_design laiwu_gemv
read_spef $::env(POWER_SPEF)

# Every net with a load must carry extracted parasitics, or its switching
# power is left out. Unread inputs and the clock tree's dummy loads drive
# nothing, and the SPEF has no net for them.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text]} {
  stop "report_parasitic_annotation gave no count: $text"
}
set bare {}
foreach name [lrange [split [string trim $text] "\n"] 1 end] {
  set name [string trim $name]
  if {[regexp {^Found } $name]} {
    continue
  }
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } elseif {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    lappend bare $name
    continue
  }
  # A pin on no net comes back as NULL
  if {$net in {"" NULL}} {
    continue
  }
  if {[llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  fail "[file tail $::env(POWER_SPEF)] leaves [llength $bare] loaded nets without parasitics, such as [lindex $bare 0]"
}

# Activity
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

sta::redirect_string_begin
report_activity_annotation
set text [sta::redirect_string_end]
if {![regexp {(?n)^saif\s+(\d+)$} $text -> annotated]} {
  set annotated 0
}
if {![regexp {(?n)^unannotated\s+(\d+)$} $text -> unannotated]} {
  stop "report_activity_annotation gave no count: $text"
}
report_activity_annotation -report_unannotated > $out/unannotated_$corner.txt
set pins [expr {$annotated + $unannotated}]
if {$annotated == 0} {
  stop "no pin of the netlist got activity: [file tail $::env(POWER_SAIF)] has no scope $::env(POWER_SCOPE) that matches it"
}
set share [expr {100.0 * $annotated / $pins}]
if {$share < $::env(POWER_ANNOTATION_MIN)} {
  fail [format "activity on %d of %d pins (%.2f%%), below %s%% (see %s)" \
    $annotated $pins $share $::env(POWER_ANNOTATION_MIN) unannotated_$corner.txt]
}

# Clock pins of registers and SRAMs count on their own too
set clock_pins [all_registers -clock_pins]
set clock_annotated 0
foreach pin $clock_pins {
  if {[lindex [get_property $pin activity] 2] eq "saif"} {
    incr clock_annotated
  }
}
if {$clock_annotated < [llength $clock_pins]} {
  fail "activity on $clock_annotated of [llength $clock_pins] register clock pins"
}

# The simulated clock must run at the SDC's period, within 1%. The timer
# gives the ungated clock tree the SDC clock's activity in place of the
# simulation's, so the simulation's is taken first.
set port [get_ports $::env(POWER_CLOCK)]
lassign [get_property $port activity] density duty origin

# Functional mode
# SCAN_EN_FREE is the flow's own setting, so it is cleared to get the
# functional case analysis.
unset -nocomplain ::env(SCAN_EN_FREE)
source $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# Simulated clock against the SDC's
set clock [get_clocks -quiet $::env(POWER_CLOCK)]
if {$clock eq ""} {
  stop "[file tail $::env(POWER_SDC)] has no clock $::env(POWER_CLOCK)"
}
set sdc_period [sta::time_ui_sta [get_property $clock period]]
if {$origin ne "saif" || $density <= 0} {
  fail "the clock port $::env(POWER_CLOCK) got no activity"
  set simulated_period 0
} else {
  set simulated_period [expr {2.0 / $density}]
  if {abs($simulated_period / $sdc_period - 1.0) > 0.01} {
    fail [format "%s ran at %.4f ns in the simulation, the SDC has %.4f ns" \
      $::env(POWER_CLOCK) [expr {$simulated_period * 1e9}] [expr {$sdc_period * 1e9}]]
  }
}

# Power by group
report_power -digits 6 > $out/report_$corner.txt
set file [open $out/report_$corner.txt]
set text [read $file]
close $file
foreach group {Sequential Combinational Clock Macro Pad Total} {
  if {![regexp "(?n)^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
    stop "report_power has no $group row"
  }
  foreach kind {internal switching leakage total} {
    set power($group,$kind) [expr {[set $kind] * 1e3}]
  }
}

# Drivers that the timer leaves without activity
# The timer propagates activity from the ports and the registers only. The
# SRAM outputs come from edge-triggered arcs without a register function,
# so they get none, nor do the buffers that only they feed, and the timer
# counts no switching on their nets. That power is added here from the
# drivers' own toggle counts in the SAIF, at the corner's supply. The
# internal power of the inputs on those nets stays out.
set silent {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[lindex [get_property $pin activity] 2] ne "unknown"} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL} || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    continue
  }
  dict set silent [get_full_name [get_cells -of_objects $pin]] [get_property $pin lib_pin_name] $pin
}

set scene [sta::cmd_scene]
set volts $::env(POWER_SUPPLY)
set extra(sram) 0.0
set extra(logic) 0.0
set drivers(sram) 0
set drivers(logic) 0
set unit 0
set seconds 0
set file [open $::env(POWER_SAIF)]
set instance ""
while {[gets $file line] >= 0} {
  if {[regexp {^\s*\(TIMESCALE (\d+)\s*(fs|ps|ns|us)\)$} $line -> number scale]} {
    set unit [expr {$number * [dict get {fs 1e-15 ps 1e-12 ns 1e-9 us 1e-6} $scale]}]
    continue
  }
  if {[regexp {^\s*\(DURATION (\d+)\)$} $line -> duration]} {
    set seconds [expr {$duration * $unit}]
    continue
  }
  if {[regexp {^\s*\(INSTANCE (\S+)$} $line -> instance]} {
    continue
  }
  if {![dict exists $silent $instance] || ![regexp {^\s*\((\S+) \(T0 .*\(TC (\d+)\)\)$} $line -> name toggles]} {
    continue
  }
  set name [string map {\\ ""} $name]
  if {![dict exists $silent $instance $name]} {
    continue
  }
  if {$seconds == 0} {
    stop "[file tail $::env(POWER_SAIF)] gives no TIMESCALE or DURATION ahead of its nets"
  }
  set pin [dict get $silent $instance $name]
  set kind [expr {[regexp {_ASAP7_75t_} [get_property [get_cells -of_objects $pin] ref_name]] ? "logic" : "sram"}]
  set watts [expr {0.5 * [[get_nets -of_objects $pin] capacitance $scene max] * $volts * $volts * $toggles / $seconds}]
  set extra($kind) [expr {$extra($kind) + $watts * 1e3}]
  incr drivers($kind)
  dict unset silent $instance $name
  if {[dict size [dict get $silent $instance]] == 0} {
    dict unset silent $instance
  }
}
close $file
if {[dict size $silent]} {
  set instance [lindex [dict keys $silent] 0]
  fail "[dict size $silent] instances have drivers without activity that the SAIF doesn't count, such as $instance/[lindex [dict keys [dict get $silent $instance]] 0]"
}

# Power that the specification adds to each SRAM for IR analysis
set added 0.0
set counts {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $master]} {
    dict incr counts $master
  }
}
dict for {master count} $counts {
  if {![dict exists $::env(POWER_MACRO_MW) $master]} {
    fail "no added power is given for the $count instances of $master"
    continue
  }
  set added [expr {$added + $count * [dict get $::env(POWER_MACRO_MW) $master]}]
}
if {[dict size $counts] == 0} {
  fail "the netlist has no SRAM macro"
}

set file [open $out/figures_$corner.tsv w]
puts $file "# Written by scripts/power_corner.tcl"
puts $file "macro_liberty_mw\t$power(Macro,total)"
puts $file "macro_output_mw\t$extra(sram)"
puts $file "macro_outputs\t$drivers(sram)"
puts $file "macro_added_mw\t$added"
puts $file "clock_mw\t$power(Clock,total)"
puts $file "register_mw\t$power(Sequential,total)"
puts $file "logic_mw\t[expr {$power(Combinational,total) + $extra(logic)}]"
puts $file "logic_added_mw\t$extra(logic)"
puts $file "logic_outputs\t$drivers(logic)"
puts $file "pad_mw\t$power(Pad,total)"
puts $file "leakage_mw\t$power(Total,leakage)"
puts $file "liberty_total_mw\t$power(Total,total)"
set total [expr {$power(Total,total) + $extra(sram) + $extra(logic) + $added}]
puts $file "total_mw\t$total"
puts $file "pins\t$pins"
puts $file "pins_annotated\t$annotated"
puts $file "clock_pins\t[llength $clock_pins]"
puts $file "clock_pins_annotated\t$clock_annotated"
puts $file "clock_period_ns\t[expr {$simulated_period * 1e9}]"
puts $file "macros\t[join [lmap {master count} $counts { format {%d %s} $count $master }] {, }]"
close $file

if {$failures} {
  exit 1
}
puts [format "PASS  %s: %.2f mW, %.2f mW of it added to the SRAMs, activity on %d of %d pins" \
  $corner $total $added $annotated $pins]
