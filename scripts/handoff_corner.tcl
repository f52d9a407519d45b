# Parasitics, timing model and port timing of the final database at one corner

proc stop {what} {
  puts "FAIL  $what"
  exit 1
}

foreach name {HANDOFF_DB HANDOFF_LIBS HANDOFF_CORNER HANDOFF_RULES HANDOFF_SET_RC HANDOFF_SDC HANDOFF_OUT HANDOFF_WORK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach path [list $::env(HANDOFF_DB) $::env(HANDOFF_RULES) $::env(HANDOFF_SET_RC) $::env(HANDOFF_SDC) {*}$::env(HANDOFF_LIBS)] {
  if {![file readable $path]} {
    stop "$path can't be read"
  }
}
set corner $::env(HANDOFF_CORNER)
set work [file normalize $::env(HANDOFF_WORK)]
set out [file normalize $::env(HANDOFF_OUT)]
set sdc [file normalize $::env(HANDOFF_SDC)]
source [file join [file dirname [info script]] handoff_ports.tcl]

# Libraries and database
suppress_message STA 1212
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set top [$block getName]

# Via resistance
# The technology LEF gives the cut layers none. Extraction takes the
# platform's figures (kohm in its layer RC script), as sign-off does.
set file [open $::env(HANDOFF_SET_RC)]
set vias [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $file]]
close $file
if {![llength $vias]} {
  stop "$::env(HANDOFF_SET_RC) gives no via resistance"
}
foreach {-> via kohm} $vias {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000.0}]
}

# Parasitics
# ASAP7 has one set of extraction rules, so every corner extracts the same
# values. Extraction leaves its own files in the working folder.
cd $work
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
file delete -force $top.totCap
set spef $out/${top}_$corner.spef
write_spef $spef
read_spef $spef

# Constraints without input drivers
# write_timing_model would count the clock port's driving cell into every
# arc, so the functional SDC is read without its set_driving_cell. With
# clock_tree_built unset, at_mean_arrival puts the port budgets against the
# clock port, which is where the model's arcs are taken from.
set file [open $sdc]
set lines [split [read $file] "\n"]
close $file
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
if {[llength $kept] == [llength $lines]} {
  stop "[file tail $sdc] has no set_driving_cell to leave out"
}
set undriven $work/[file rootname [file tail $sdc]]_undriven.sdc
set file [open $undriven w]
puts -nonewline $file [join $kept "\n"]
close $file
source $undriven
set_propagated_clock [all_clocks]

# Port timing of the flat block, its derates and exceptions kept
write_sdc -no_timestamp -digits 4 $work/func_$corner.sdc
write_port_sdc $work/func_$corner.sdc $work/ports_$corner.sdc
apply_lines $work/ports_$corner.sdc {^set_(input|output)_delay }
set rows [port_rows [list $work/ports_$corner.sdc $work/func_$corner.sdc]]
write_rows $rows $work/flat_$corner.tsv

# Timing model as the timer writes it
# It takes the clock edge at the clock port, so the zero port delays are
# what it measures from. The loads that it tries on the outputs stay in the
# timer's reduced parasitics until the SPEF is read again.
write_timing_model -library_name ${top}_$corner $work/${top}_$corner.raw.lib

# Outputs at four times the load, for the record of the model's load slope
write_heavy_sdc $work/ports_$corner.sdc $work/heavy_$corner.sdc 4
apply_lines $work/heavy_$corner.sdc {^set_load }
read_spef $spef
write_rows [port_rows [list $work/heavy_$corner.sdc $work/func_$corner.sdc] output] $work/flat_heavy_$corner.tsv

# Ports whose paths start or end at an SRAM, for the model's header
set sram {}
foreach row $rows {
  lassign $row name direction class
  if {$class ne "timed"} {
    continue
  }
  set port [get_ports $name]
  if {$direction eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    if {![$pin is_top_level_port] && [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend sram $name
      break
    }
  }
}
set file [open $work/sram_ports_$corner.txt w]
puts $file [join [lsort -dictionary $sram] "\n"]
close $file

puts "$corner: [file tail $spef], [file tail $work/${top}_$corner.raw.lib], port timing of [llength [get_ports *]] ports"
