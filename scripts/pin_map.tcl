# Pin map and M9 supply straps of a final database, as the integration notes list them

if {![info exists ::env(PIN_MAP_DB)] || ![file readable $::env(PIN_MAP_DB)]} {
  puts "FAIL  PIN_MAP_DB does not name a readable database"
  exit 1
}
read_db $::env(PIN_MAP_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / $dbu}]
set die_top [expr {[$die yMax] / $dbu}]
puts [format "die %.3f x %.3f um" $die_right $die_top]

# Interfaces
# Positions are pin centres in um from the die's lower-left corner, along
# the edge that the pin sits on.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  regsub {\[\d+\]$} $name {} base
  if {[regexp {^(index|act|outlier|result|scan)_} $base -> prefix]} {
    set interface ${prefix}_
  } elseif {[string match reg_* $base] && $base ni {reg_clk reg_rst_n}} {
    set interface reg_
  } else {
    set interface $base
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {[$box yMax] == [$die yMax]} {
    set edge north
    set along $x
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
    set along $x
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
    set along $y
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
    set along $y
  } else {
    set edge inside
    set along $x
  }
  set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
  dict lappend pins [list $interface $edge] $along
  dict set layers [list $interface $edge] $layer 1
}

puts [format "%-10s %-6s %5s %-8s %s" interface edge pins layers "span (um)"]
dict for {key positions} $pins {
  lassign $key interface edge
  set positions [lsort -real $positions]
  puts [format "%-10s %-6s %5d %-8s %.2f to %.2f" $interface $edge [llength $positions] \
    [join [lsort [dict keys [dict get $layers $key]]] ,] [lindex $positions 0] [lindex $positions end]]
}

# Supply straps on M9
foreach net {VDD VSS} {
  set centres {}
  set bottom {}
  set top {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        lappend bottom [expr {[$box yMin] / $dbu}]
        lappend top [expr {[$box yMax] / $dbu}]
      }
    }
  }
  if {![llength $centres]} {
    puts "FAIL  $net has no strap on M9"
    exit 1
  }
  set centres [lsort -real -unique $centres]
  puts [format "%s M9 straps: %d, x %.2f to %.2f, y %.2f to %.2f" $net [llength $centres] \
    [lindex $centres 0] [lindex $centres end] [tcl::mathfunc::min {*}$bottom] [tcl::mathfunc::max {*}$top]]
}
