# Crossbar setup slack and routing congestion of a global-routed or routed database

proc stop {what} {
  puts "FAIL  $what"
  exit 1
}

proc figure {name value} {
  puts [format "FIGURE %s %.1f" $name $value]
}

proc microns {dbu} {
  return [format %.2f [expr {$dbu / double($::dbu)}]]
}

set project [file dirname [file dirname [file normalize [info script]]]]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set work $project/build/xbar
file mkdir $work

# Inputs
if {![info exists ::env(XBAR_DB)] || ![file readable $::env(XBAR_DB)]} {
  stop "XBAR_DB does not name a readable database"
}
set database [file normalize $::env(XBAR_DB)]
set spef ""
if {[info exists ::env(XBAR_SPEF)] && $::env(XBAR_SPEF) ne ""} {
  if {![file readable $::env(XBAR_SPEF)]} {
    stop "$::env(XBAR_SPEF) can't be read"
  }
  set spef [file normalize $::env(XBAR_SPEF)]
}
set rules $flow_home/platforms/asap7/rcx_patterns.rules
set sdc $project/constraints/laiwu_gemv_func.sdc

# Slow corner
if {[info exists ::env(XBAR_LIBS)] && $::env(XBAR_LIBS) ne ""} {
  set libs $::env(XBAR_LIBS)
} else {
  if {[catch {exec make -s -C $flow_home DESIGN_CONFIG=$project/flow/config.mk \
      WORK_HOME=$work/flow print-SLOW_LIB_FILES} listing]} {
    stop "the flow does not list its slow corner: $listing"
  }
  if {![regexp -line {^SLOW_LIB_FILES: (.+)$} $listing -> libs]} {
    stop "no SLOW_LIB_FILES in the flow's listing"
  }
}
if {![llength $libs]} {
  stop "no Liberty files for the slow corner"
}
foreach path [concat $libs [list $sdc]] {
  if {![file readable $path]} {
    stop "$path can't be read"
  }
}

# Libraries and database
# Extraction leaves its own files in the working folder, so it runs in ours.
cd $work
suppress_message STA 1212
foreach lib $libs {
  read_liberty $lib
}
set_cmd_units -time ps
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
source $flow_home/platforms/asap7/setRC.tcl

# Crossbar region
# The bounding box of the u_xbar cells, with the cells that set its edges
set xbar_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match "u_xbar.*" $name]} {
    continue
  }
  set box [$inst getBBox]
  if {!$xbar_cells} {
    foreach side {west south east north} {
      set edge_cell($side) $name
    }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] region_xlo region_ylo region_xhi region_yhi
  }
  incr xbar_cells
  if {[$box xMin] < $region_xlo} {
    set region_xlo [$box xMin]
    set edge_cell(west) $name
  }
  if {[$box yMin] < $region_ylo} {
    set region_ylo [$box yMin]
    set edge_cell(south) $name
  }
  if {[$box xMax] > $region_xhi} {
    set region_xhi [$box xMax]
    set edge_cell(east) $name
  }
  if {[$box yMax] > $region_yhi} {
    set region_yhi [$box yMax]
    set edge_cell(north) $name
  }
}
if {!$xbar_cells} {
  stop "no u_xbar cells in [file tail $database]"
}
puts "u_xbar region: $xbar_cells cells in [microns $region_xlo] [microns $region_ylo] [microns $region_xhi] [microns $region_yhi] um"
foreach side {west south east north} {
  puts "  $side edge: $edge_cell($side)"
}

# Routed wires
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}

# Global route
# The flow keeps its global route as guides in the database, and the router
# takes them back from there, so it routes afresh only when a database has
# none.
if {$routed} {
  puts "wires: $routed routed nets"
} elseif {[grt::have_routes]} {
  puts "wires: global route from the database's guides"
} else {
  puts "wires: none in the database, so it is routed globally here"
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -allow_congestion
}

# Parasitics
if {$spef ne ""} {
  read_spef $spef
  set parasitics [file tail $spef]
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set extracted $work/[file rootname [file tail $database]].spef
  write_spef $extracted
  read_spef $extracted
  file delete $extracted [$block getName].totCap
  set parasitics extraction
} else {
  estimate_parasitics -global_routing
  set parasitics "global routes, estimated"
}
with_output_to_variable annotation {
  report_parasitic_annotation
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "parasitic annotation not reported"
}

# Drivers without a load (clock tree dummy loads, unused inputs) have no
# parasitics, so a few percent of nets may stay unannotated.
set nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr nets
  }
}
if {$unannotated > 0.05 * $nets} {
  stop "$unannotated drivers have no parasitics, against $nets connected nets"
}
puts "parasitics: $parasitics, $unannotated unannotated and $partial partially annotated drivers"

# Constraints
# Functional mode against the built tree, as sign-off reads it. SCAN_EN_FREE
# is cleared, so scan_en and scan_mode are held at 0.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Crossbar setup slack
# The worse of two searches is kept, one through every pin of a u_xbar cell
# and one to its registers' data pins. Yosys keeps the instance prefix only on
# registers, so the crossbar's logic between them is reached through their
# pins.
set xbar_pins [get_pins -of_objects [get_cells u_xbar.*]]
set xbar_ends {}
foreach pin [all_registers -data_pins] {
  if {[string match "u_xbar.*" [get_full_name $pin]]} {
    lappend xbar_ends $pin
  }
}
set slack_ps ""
foreach search [list [list -through $xbar_pins] [list -to $xbar_ends]] {
  if {![llength [lindex $search 1]]} {
    continue
  }
  # OpenSTA frees these path ends at its next search, so only their values
  # are kept.
  foreach path [find_timing_paths {*}$search -path_delay max -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      stop "setup slack '$slack' is not a number"
    }
    if {$slack_ps eq "" || $slack < $slack_ps} {
      set slack_ps $slack
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      set worst_search $search
    }
  }
}
if {$slack_ps eq ""} {
  stop "no constrained path reaches u_xbar"
}
figure xbar_setup_slack_ps $slack_ps
puts "xbar worst setup path: $start -> $end"
report_checks {*}$worst_search -path_delay max -format full

# Congestion tiles
# Tiles of about 5 um tile the core. A tile's capacity on a layer is its
# track count across the preferred direction times its length along it, so
# 100% means every track of the tile is filled end to end.
set core [$block getCoreArea]
set core_xlo [$core xMin]
set core_ylo [$core yMin]
set core_xhi [$core xMax]
set core_yhi [$core yMax]
set columns [expr {max(1, round(($core_xhi - $core_xlo) / (5.0 * $dbu)))}]
set rows [expr {max(1, round(($core_yhi - $core_ylo) / (5.0 * $dbu)))}]
set tile_width [expr {($core_xhi - $core_xlo) / double($columns)}]
set tile_height [expr {($core_yhi - $core_ylo) / double($rows)}]
set layers {M2 M3 M4 M5 M6 M7}
foreach name $layers {
  set layer [$tech findLayer $name]
  set width($name) [$layer getWidth]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set capacity($name) [expr {$tile_height / [$layer getPitch] * $tile_width}]
  } else {
    set capacity($name) [expr {$tile_width / [$layer getPitch] * $tile_height}]
  }
}
array set usage {}

# Wire length of a rectangle, by its area over the layer's width, shared out
# between the tiles it covers
proc add_wire {name xlo ylo xhi yhi} {
  global core_xlo core_ylo core_xhi core_yhi tile_width tile_height columns rows width usage
  set xlo [expr {max($xlo, $core_xlo)}]
  set ylo [expr {max($ylo, $core_ylo)}]
  set xhi [expr {min($xhi, $core_xhi)}]
  set yhi [expr {min($yhi, $core_yhi)}]
  if {$xhi <= $xlo || $yhi <= $ylo} {
    return
  }
  set first_column [expr {min($columns - 1, int(($xlo - $core_xlo) / $tile_width))}]
  set last_column [expr {min($columns - 1, int(($xhi - $core_xlo) / $tile_width))}]
  set first_row [expr {min($rows - 1, int(($ylo - $core_ylo) / $tile_height))}]
  set last_row [expr {min($rows - 1, int(($yhi - $core_ylo) / $tile_height))}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    set left [expr {max($xlo, $core_xlo + $column * $tile_width)}]
    set right [expr {min($xhi, $core_xlo + ($column + 1) * $tile_width)}]
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set bottom [expr {max($ylo, $core_ylo + $row * $tile_height)}]
      set top [expr {min($yhi, $core_ylo + ($row + 1) * $tile_height)}]
      if {$right > $left && $top > $bottom} {
        set length [expr {($right - $left) * ($top - $bottom) / $width($name)}]
        if {[info exists usage($name,$column,$row)]} {
          set usage($name,$column,$row) [expr {$usage($name,$column,$row) + $length}]
        } else {
          set usage($name,$column,$row) $length
        }
      }
    }
  }
}

# Wire usage
# Signal and clock wires only. Supply straps and vias are left out, and
# capacity is not reduced under macros or straps.
set pieces 0
if {$routed} {
  set method "routed wires"
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes [odb::dbWirePathItr]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes getNextPath $path]} {
      while {[$shapes getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          continue
        }
        set name [[$shape getTechLayer] getName]
        if {$name ni $layers} {
          continue
        }
        add_wire $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        incr pieces
      }
    }
  }
} else {
  # The router's own usage in the database's congestion grid counts the
  # layer adjustment and every blockage as used, so it reads full over each
  # macro. Its route is measured here instead, segment by segment, as a wire
  # of the layer's width along the line between gcell centres.
  set method "global route segments"
  set segments $work/[file rootname [file tail $database]].segments
  grt::write_segments $segments
  set file [open $segments]
  while {[gets $file line] >= 0} {
    if {[scan $line "%d %d %s %d %d %s" x1 y1 from x2 y2 to] != 6 || $from ne $to || $from ni $layers} {
      continue
    }
    set half [expr {$width($from) / 2.0}]
    if {$y1 == $y2 && $x1 != $x2} {
      add_wire $from [expr {min($x1, $x2)}] [expr {$y1 - $half}] [expr {max($x1, $x2)}] [expr {$y1 + $half}]
      incr pieces
    } elseif {$x1 == $x2 && $y1 != $y2} {
      add_wire $from [expr {$x1 - $half}] [expr {min($y1, $y2)}] [expr {$x1 + $half}] [expr {max($y1, $y2)}]
      incr pieces
    }
  }
  close $file
  file delete $segments
}
if {!$pieces} {
  stop "no wires on [join $layers {, }] in [file tail $database]"
}
puts "congestion: $method, $pieces pieces, $columns x $rows tiles of [microns $tile_width] x [microns $tile_height] um"

# Peaks
# The crossbar's region is every tile that overlaps the bounding box of its
# cells.
foreach scope {xbar core} {
  set peak($scope) -1.0
}
puts [format "%-6s %10s %10s" layer "xbar %" "core %"]
foreach name $layers {
  foreach scope {xbar core} {
    set layer_peak($scope) 0.0
  }
  foreach key [array names usage $name,*] {
    lassign [split $key ,] - column row
    set percent [expr {100.0 * $usage($key) / $capacity($name)}]
    set left [expr {$core_xlo + $column * $tile_width}]
    set bottom [expr {$core_ylo + $row * $tile_height}]
    set right [expr {$left + $tile_width}]
    set top [expr {$bottom + $tile_height}]
    set scopes core
    if {$left < $region_xhi && $right > $region_xlo && $bottom < $region_yhi && $top > $region_ylo} {
      lappend scopes xbar
    }
    foreach scope $scopes {
      set layer_peak($scope) [expr {max($layer_peak($scope), $percent)}]
      if {$percent > $peak($scope)} {
        set peak($scope) $percent
        set peak_at($scope) [list $name [microns $left] [microns $bottom] [microns $right] [microns $top]]
      }
    }
  }
  puts [format "%-6s %10.1f %10.1f" $name $layer_peak(xbar) $layer_peak(core)]
}
foreach scope {xbar core} {
  if {$peak($scope) < 0.0} {
    stop "no wire in the $scope tiles"
  }
  figure ${scope}_congestion_pct $peak($scope)
  lassign $peak_at($scope) name left bottom right top
  puts "$scope congestion peak on $name, tile $left $bottom $right $top um"
}
