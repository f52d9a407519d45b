# Read-back of a hand-off SDC with only its netlist and the kit's Liberty

set failures 0

proc fail {what} {
  incr ::failures
  puts "FAIL  $what"
}

foreach name {HANDOFF_SDC HANDOFF_NETLIST HANDOFF_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
    exit 1
  }
}
source [file join [file dirname [info script]] handoff_ports.tcl]
set sdc [file tail $::env(HANDOFF_SDC)]

set file [open $::env(HANDOFF_SDC)]
set text [read $file]
close $file
if {[regexp {(?n)^\s*source\s+(\S+)} $text -> sourced]} {
  fail "$sdc sources $sourced"
}
if {[regexp {(?n)^[^#]*\m(at_mean_arrival|mean_clock_arrival)\M} $text -> procedure]} {
  fail "$sdc calls $procedure, which only sign-off's SDC library defines"
}

suppress_msg 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
lassign [netlist_ports $::env(HANDOFF_NETLIST)] module
read_verilog $::env(HANDOFF_NETLIST)
link_design $module

# A name that matches nothing only warns, so warnings are counted
set warnings 0
rename ::sta::sta_warn ::sta::sta_warn_counted
proc ::sta::sta_warn {id message} {
  incr ::warnings
  ::sta::sta_warn_counted $id $message
}
# SCAN_EN_FREE is the flow's own setting, and the top level reads the SDC
# without it
unset -nocomplain ::env(SCAN_EN_FREE)
if {[catch {source $::env(HANDOFF_SDC)} message]} {
  fail "$sdc stops: $message"
}
if {$warnings} {
  fail "$sdc gave $warnings warnings"
}
if {[llength [all_clocks]] == 0} {
  fail "$sdc creates no clock"
}

if {$failures} {
  exit 1
}
puts "PASS  $sdc reads on its own with [file tail $::env(HANDOFF_NETLIST)]: [llength [all_clocks]] clocks, no warning"
