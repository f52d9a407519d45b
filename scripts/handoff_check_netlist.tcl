# Ports of both hand-off netlists against the pins of the LEF abstract

set failures 0

proc fail {what} {
  incr ::failures
  puts "FAIL  $what"
}

foreach name {HANDOFF_TECH_LEF HANDOFF_LEF HANDOFF_NETLIST HANDOFF_PG_NETLIST} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    exit 1
  }
}
source [file join [file dirname [info script]] handoff_ports.tcl]
set abstract [file tail $::env(HANDOFF_LEF)]

if {[catch {
  read_lef -tech $::env(HANDOFF_TECH_LEF)
  read_lef -library $::env(HANDOFF_LEF)
} message]} {
  fail "$abstract can't be read: $message"
  exit 1
}

# The netlist without supplies has the signal pins, the other one all pins
foreach {path supplies} [list $::env(HANDOFF_NETLIST) 0 $::env(HANDOFF_PG_NETLIST) 1] {
  set netlist [file tail $path]
  if {[catch {netlist_ports $path} result]} {
    fail "$netlist: $result"
    continue
  }
  lassign $result module ports
  set master [[ord::get_db] findMaster $module]
  if {$master eq "NULL"} {
    fail "$netlist is of $module, which $abstract does not have"
    continue
  }
  set pins {}
  foreach mterm [$master getMTerms] {
    if {$supplies || [$mterm getSigType] ni {POWER GROUND}} {
      dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  set before $failures
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      fail "$netlist has a port $name that $abstract lacks"
    } elseif {[dict get $pins $name] ne $direction} {
      fail "$name is $direction in $netlist and [dict get $pins $name] in $abstract"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $ports $name]} {
      fail "$abstract has a pin $name that $netlist lacks"
    }
  }
  if {$failures == $before} {
    puts "PASS  $netlist: the [dict size $ports] ports of $module are the pins of $abstract, with their directions"
  }
}
exit [expr {$failures > 0}]
