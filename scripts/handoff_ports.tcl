# Port timing of the flat block and of its Liberty model, in the same terms

# SDC statements, continuation lines joined
proc sdc_statements {path} {
  set file [open $path]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  return [split $text "\n"]
}

proc port_names {text} {
  set names {}
  foreach {-> name} [regexp -all -inline {get_ports \{([^\}]*)\}} $text] {
    lappend names $name
  }
  return $names
}

# An SDC of the timer's own writing, with one zero delay at each port against
# its clock. Every input then arrives with an ideal edge at the clock edge and
# every output carries the specification's load and no external delay, so the
# figures read like Liberty arcs. The derates and exceptions are left out
# because the model's arcs already hold them.
proc write_port_sdc {effective path} {
  set out [open $path w]
  puts $out "# Written by scripts/handoff_ports.tcl from [file tail $effective]: port delays at zero, no derates or exceptions"
  set delays {}
  foreach line [sdc_statements $effective] {
    if {[regexp {^(current_design|set_timing_derate|set_max_delay|set_min_delay|set_false_path|set_multicycle_path)\M} $line]} {
      continue
    }
    if {[regexp {^(set_(?:input|output)_delay) .*-clock \[get_clocks \{([^\}]*)\}\]} $line -> command clock]} {
      foreach port [port_names $line] {
        if {[dict exists $delays $port] && [lindex [dict get $delays $port] 1] ne $clock} {
          error "$port has delays against [lindex [dict get $delays $port] 1] and $clock"
        }
        dict set delays $port [list $command $clock]
      }
      continue
    }
    puts $out $line
  }
  dict for {port delay} $delays {
    lassign $delay command clock
    puts $out "$command 0 -clock \[get_clocks \{$clock\}\] \[get_ports \{$port\}\]"
  }
  close $out
}

# The same SDC with every output load multiplied
proc write_heavy_sdc {path heavy factor} {
  set out [open $heavy w]
  puts $out "# Written by scripts/handoff_ports.tcl from [file tail $path]: output loads times $factor"
  foreach line [sdc_statements $path] {
    if {[regexp {^(set_load -pin_load )(\S+)( .*)$} $line -> head load tail]} {
      set line "$head[expr {$load * $factor}]$tail"
    }
    puts $out $line
  }
  close $out
}

# The lines of such an SDC that match, in place of the design's. Each port
# delay replaces every delay that its port had.
proc apply_lines {path pattern} {
  foreach line [sdc_statements $path] {
    if {[regexp $pattern $line]} {
      uplevel #0 $line
    }
  }
}

# Clocks, port clocks, constants and asynchronous inputs of SDC files
proc port_setting {paths} {
  set setting [dict create period {} setup {} hold {} clock {} constant {} asynchronous {} source {}]
  foreach line [concat {*}[lmap path $paths { sdc_statements $path }]] {
    if {[regexp {^create_clock -name (\S+) -period (\S+) (.*)$} $line -> clock period rest]} {
      dict set setting period $clock $period
      foreach port [port_names $rest] {
        dict set setting source $port $clock
      }
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $line -> side value clock]} {
      dict set setting $side $clock $value
    } elseif {[regexp {^set_(?:input|output)_delay .*-clock \[get_clocks \{([^\}]*)\}\]} $line -> clock]} {
      foreach port [port_names $line] {
        dict set setting clock $port $clock
      }
    } elseif {[string match "set_case_analysis *" $line]} {
      foreach port [port_names $line] {
        dict set setting constant $port 1
      }
    } elseif {[regexp {^set_max_delay .*-from (.*)$} $line -> from]} {
      # A bound from the pin itself marks an asynchronous input
      foreach port [port_names $from] {
        dict set setting asynchronous $port 1
      }
    }
  }
  return $setting
}

proc figure {value} {
  return [format %.3f $value]
}

# One row a port: name, direction, class, clock and four figures in ps. For
# an input they are setup rise and fall, then hold rise and fall. For an output
# they are the latest clock to output, rise and fall, then the earliest. An
# input with a bound from the pin itself is asynchronous and gets no figures.
proc port_rows {paths {directions {input output}}} {
  set setting [port_setting $paths]
  set rows {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni $directions} {
      continue
    }
    set clock ""
    set figures {- - - -}
    set from [expr {$direction eq "input" ? "-from" : "-to"}]
    if {[dict exists $setting source $name]} {
      set class clock
    } elseif {[dict exists $setting constant $name]} {
      set class constant
    } elseif {![llength [find_timing_paths $from $port -path_delay min_max -group_path_count 1]]} {
      set class untimed
    } elseif {[dict exists $setting asynchronous $name]} {
      set class asynchronous
    } elseif {![dict exists $setting clock $name]} {
      set class unclocked
    } else {
      set class timed
      set clock [dict get $setting clock $name]
      set period [dict get $setting period $clock]
      set setup [dict get $setting setup $clock]
      set hold [dict get $setting hold $clock]
      set figures {}
      foreach side {max min} {
        foreach edge {rise fall} {
          set slack [get_property $port slack_${side}_$edge]
          if {![string is double -strict $slack] || abs($slack) > 1e20} {
            lappend figures -
          } elseif {$side eq "max"} {
            lappend figures [figure [expr {$period - $setup - $slack}]]
          } elseif {$direction eq "input"} {
            lappend figures [figure [expr {-$slack - $hold}]]
          } else {
            lappend figures [figure [expr {$slack + $hold}]]
          }
        }
      }
    }
    lappend rows [list $name $direction $class $clock {*}$figures]
  }
  return [lsort -dictionary -index 0 $rows]
}

proc write_rows {rows path} {
  set out [open $path w]
  puts $out [join {port direction class clock first second third fourth} \t]
  foreach row $rows {
    puts $out [join $row \t]
  }
  close $out
}

# Module name and ports of a netlist written by write_verilog, each bit on
# its own: name, direction, and the bus range as declared
proc netlist_ports {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {(?n)^module\s+(\S+)\s*\(} $text -> module]} {
    error "$path has no module"
  }
  set header [string range $text 0 [string first "\n\n" $text [string first ";" $text]]]
  set ports {}
  set declared {}
  foreach {-> direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^\s;]+)\s*;} $header] {
    lappend declared [list $direction $range $name]
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
        dict set ports "$name\[$bit\]" $direction
      }
    } else {
      dict set ports $name $direction
    }
  }
  if {![dict size $ports]} {
    error "$path declares no ports for $module"
  }
  return [list $module $ports $declared]
}
