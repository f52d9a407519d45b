# Hand-off SDC of one mode, readable without sign-off's SDC library

proc stop {what} {
  puts "FAIL  $what"
  exit 1
}

foreach name {HANDOFF_DB HANDOFF_CORNERS HANDOFF_SDC HANDOFF_OUT_SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set corners $::env(HANDOFF_CORNERS)
foreach corner $corners {
  foreach name [list HANDOFF_LIBS_$corner HANDOFF_SPEF_$corner] {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      stop "$name is not set"
    }
  }
}
set sdc [file normalize $::env(HANDOFF_SDC)]

# Every corner at once, so that at_mean_arrival picks for each clock the
# register nearest the mean arrival at all of them
suppress_message STA 1212
# The SRAMs' one view is read for every corner
suppress_message STA 1140
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

set ::clock_tree_built 1
source $sdc

# Port budgets tied to fixed registers
# The library's source line is dropped, and each at_mean_arrival call is
# replaced by what it gave here.
set file [open $sdc]
set text [read $file]
close $file
set library_line {(?n)^\s*source\s+\S*/signoff/sdc\.tcl\s*\n}
if {![regexp $library_line $text]} {
  stop "[file tail $sdc] does not source sign-off's SDC library, so there is nothing to replace"
}
regsub -all $library_line $text {} text
set references {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival (\w+)\]} $text] {
  lassign [at_mean_arrival $clock] - name - pin
  if {$pin eq ""} {
    stop "at_mean_arrival $clock gives no reference pin: the database has no clock tree"
  }
  set pin [get_full_name $pin]
  dict set references $clock $pin
  set text [string map [list $call "\[list -clock $name -reference_pin \[get_pins \{$pin\}\]\]"] $text]
}
if {[regexp {(?n)^\s*source\s} $text] || [regexp {(?n)^[^#]*\m(at_mean_arrival|mean_clock_arrival)\M} $text]} {
  stop "[file tail $sdc] still sources a file or calls the library once its lines are replaced"
}

set out [open $::env(HANDOFF_OUT_SDC) w]
puts $out "# Written by scripts/handoff_sdc.tcl from [file tail $sdc]. The port budgets"
puts $out "# count from the register nearest the mean clock arrival at [join $corners {, }]:"
dict for {clock pin} $references {
  puts $out "# $clock at $pin"
}
puts $out ""
puts -nonewline $out $text
close $out
puts "[file tail $::env(HANDOFF_OUT_SDC)]: [join [lmap {clock pin} $references { format {%s at %s} $clock $pin }] {, }]"
