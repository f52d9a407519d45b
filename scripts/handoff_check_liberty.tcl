# Read-back of a hand-off Liberty model against the routed block

set failures 0

proc fail {what} {
  incr ::failures
  puts "FAIL  $what"
}

proc stop {what} {
  fail $what
  exit 1
}

foreach name {HANDOFF_LIB HANDOFF_NETLIST HANDOFF_PORT_SDC HANDOFF_FLAT HANDOFF_EDGE HANDOFF_WORK HANDOFF_TAG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach path [list $::env(HANDOFF_LIB) $::env(HANDOFF_NETLIST) $::env(HANDOFF_PORT_SDC) $::env(HANDOFF_FLAT)] {
  if {![file readable $path]} {
    stop "$path can't be read"
  }
}
set judge [expr {![info exists ::env(HANDOFF_JUDGE)] || $::env(HANDOFF_JUDGE)}]
set tag $::env(HANDOFF_TAG)
set work $::env(HANDOFF_WORK)
set library [file tail $::env(HANDOFF_LIB)]
source [file join [file dirname [info script]] handoff_ports.tcl]

# The model is fitted to the block's figures under the conditions timed
# here (ideal edges at the pins, the SDC's loads), so the two differ only by
# the Liberty's rounding (0.01 fs) and the timer's single-precision
# arithmetic, far below 0.1 ps. 1 ps therefore catches any arc that is
# misplaced, mistyped or taken against the wrong clock or edge.
set tolerance 1.0

# Liberty
if {[catch {read_liberty $::env(HANDOFF_LIB)} message]} {
  stop "$library can't be read: $message"
}

# A top that instantiates the block, every port straight through
lassign [netlist_ports $::env(HANDOFF_NETLIST)] module ports declared
set top $work/top_$tag.v
set file [open $top w]
puts $file "module handoff_top ([join [lmap entry $declared { lindex $entry 2 }] {, }]);"
foreach entry $declared {
  lassign $entry direction range name
  puts $file "  $direction $range $name;"
}
puts $file "  $module u_block ([join [lmap entry $declared { format {.%s(%s)} [lindex $entry 2] [lindex $entry 2] }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $top
if {[catch {link_design handoff_top} message] || [get_cells -quiet u_block] eq ""} {
  stop "$library does not link under a top that instantiates $module: $message"
}

# Pins against the netlist
if {$judge} {
  set pins {}
  foreach pin [get_pins u_block/*] {
    dict set pins [get_property $pin lib_pin_name] [get_property $pin direction]
  }
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      fail "$library has no pin $name"
    } elseif {[dict get $pins $name] ne $direction} {
      fail "$name is [dict get $pins $name] in $library and $direction in the netlist"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $ports $name]} {
      fail "$library has a pin $name that the netlist lacks"
    }
  }
  if {!$::failures} {
    puts "PASS  $library reads, links under a top, and has the netlist's [dict size $ports] pins and directions"
  }
}

# Port timing
read_sdc $::env(HANDOFF_PORT_SDC)
set model {}
foreach row [port_rows [list $::env(HANDOFF_PORT_SDC)]] {
  dict set model [lindex $row 0] $row
}
set flat {}
set file [open $::env(HANDOFF_FLAT)]
gets $file
while {[gets $file line] >= 0} {
  set row [split $line \t]
  dict set flat [lindex $row 0] $row
}
close $file

# Outputs are judged on the clock-to-output edge that the model carries
set judged [expr {$::env(HANDOFF_EDGE) eq "late" ? {1 1 0 0} : {0 0 1 1}}]
set details [open $work/compare_$tag.tsv w]
puts $details [join {port class clock block_1 block_2 block_3 block_4 model_1 model_2 model_3 model_4 judged} \t]
set groups {}
dict for {name row} $flat {
  lassign $row - direction class clock
  if {![dict exists $ports $name]} {
    continue
  }
  if {![dict exists $model $name]} {
    fail "$name is timed in the block but missing from $library"
    continue
  }
  set other [dict get $model $name]
  set expected [expr {$class eq "asynchronous" ? "untimed" : $class}]
  if {[lindex $other 2] ne $expected} {
    if {$judge} {
      fail "$name is $class in the block and [lindex $other 2] in $library"
    }
    continue
  }
  set marks [expr {$direction eq "input" ? {1 1 1 1} : $judged}]
  puts $details [join [list $name $class $clock {*}[lrange $row 4 7] {*}[lrange $other 4 7] [join $marks ""]] \t]
  if {$class ne "timed"} {
    continue
  }
  set interface other
  foreach prefix {index_ act_ outlier_ result_ reg_ scan_} {
    if {[string match $prefix* $name]} {
      set interface $prefix
    }
  }
  dict incr groups "$interface ports"
  foreach index {0 1 2 3} mark $marks {
    set block [lindex $row [expr {4 + $index}]]
    set value [lindex $other [expr {4 + $index}]]
    set figure [lindex [expr {$direction eq "input" ? {setup setup hold hold} : {late late early early}}] $index]
    if {$block eq "-" || $value eq "-"} {
      if {$block ne $value && $mark && $judge} {
        fail "$name: $figure is $block in the block and $value in $library"
      }
      continue
    }
    set difference [expr {abs($value - $block)}]
    set key "$interface $figure"
    if {![dict exists $groups $key] || $difference > [dict get $groups $key]} {
      dict set groups $key $difference
    }
    if {$mark && $difference > $tolerance && $judge} {
      fail [format "%s: %s %.2f ps in %s against %.2f ps in the block (tolerance %.1f ps)" \
        $name $figure $value $library $block $tolerance]
    }
  }
}
close $details

# The carried clock to output at four times the load, for the record of
# the load slope that the model keeps from the timer's
if {[info exists ::env(HANDOFF_HEAVY_SDC)] && [info exists ::env(HANDOFF_HEAVY_FLAT)]} {
  apply_lines $::env(HANDOFF_HEAVY_SDC) {^set_load }
  set heavy {}
  foreach row [port_rows [list $::env(HANDOFF_HEAVY_SDC)] output] {
    dict set heavy [lindex $row 0] $row
  }
  set file [open $::env(HANDOFF_HEAVY_FLAT)]
  gets $file
  while {[gets $file line] >= 0} {
    set row [split $line \t]
    set name [lindex $row 0]
    if {[lindex $row 2] ne "timed" || ![dict exists $heavy $name]} {
      continue
    }
    set interface other
    foreach prefix {index_ act_ outlier_ result_ reg_ scan_} {
      if {[string match $prefix* $name]} {
        set interface $prefix
      }
    }
    foreach index [expr {$::env(HANDOFF_EDGE) eq "late" ? {4 5} : {6 7}}] {
      set block [lindex $row $index]
      set value [lindex [dict get $heavy $name] $index]
      if {$block eq "-" || $value eq "-"} {
        continue
      }
      set difference [expr {abs($value - $block)}]
      if {![dict exists $groups "$interface heavy"] || $difference > [dict get $groups "$interface heavy"]} {
        dict set groups "$interface heavy" $difference
      }
    }
  }
  close $file
}

# Largest difference for each interface and figure, for the table
set summary [open $work/summary_$tag.tsv w]
foreach interface {index_ act_ outlier_ result_ reg_ scan_ other} {
  if {![dict exists $groups "$interface ports"]} {
    continue
  }
  set line [list $interface [dict get $groups "$interface ports"]]
  foreach figure {setup hold late early heavy} {
    if {[dict exists $groups "$interface $figure"]} {
      lappend line [format %.2f [dict get $groups "$interface $figure"]]
    } else {
      lappend line -
    }
  }
  puts $summary [join $line \t]
}
close $summary

if {$judge} {
  if {$::failures} {
    puts "FAIL  $library: $::failures differences from the block's port timing"
    exit 1
  }
  puts "PASS  $library times every port within $tolerance ps of the routed block"
}
