# Vt mix and utilization of the routed block

set failures 0

proc fail {what} {
  incr ::failures
  puts "FAIL  $what"
}

proc figure {name value} {
  puts [format "FIGURE %s %s" $name $value]
}

# Limits
# The specification's SLVT cap, in percent of standard cells. CELL_LIMITS
# names a Tcl file that may set it otherwise.
set slvt_cap_pct 28.0
if {[info exists ::env(CELL_LIMITS)]} {
  if {![file readable $::env(CELL_LIMITS)]} {
    fail "$::env(CELL_LIMITS) can't be read"
    exit 1
  }
  source $::env(CELL_LIMITS)
}

if {![info exists ::env(CELL_DB)] || ![file readable $::env(CELL_DB)]} {
  fail "CELL_DB does not name a readable database"
  exit 1
}
read_db $::env(CELL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc area {master} {
  return [expr {[$master getWidth] / double($::dbu) * [$master getHeight] / $::dbu}]
}

# Cells by flavour
# Standard cells of LEF class CORE and the tie cells are counted. Fill and
# decap (CORE SPACER), taps (CORE WELLTAP) and the SRAM macros are not. The
# flavour is the master's suffix (_L, _R, _SL).
set cells 0
set flavours {L 0 R 0 SL 0}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type eq "BLOCK"} {
    set macro_area [expr {$macro_area + [area $master]}]
    continue
  }
  if {$type eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + [area $master]}]
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    continue
  }
  incr cells
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    fail "[$inst getName] is a [$master getName], which has no flavour suffix"
    continue
  }
  dict incr flavours $flavour
}
if {!$cells} {
  fail "no standard cells in [file tail $::env(CELL_DB)]"
  exit 1
}

set slvt_share [expr {100.0 * [dict get $flavours SL] / $cells}]
figure standard_cells $cells
figure slvt_cells [dict get $flavours SL]
figure lvt_share_pct [format %.1f [expr {100.0 * [dict get $flavours L] / $cells}]]
figure rvt_share_pct [format %.1f [expr {100.0 * [dict get $flavours R] / $cells}]]
figure slvt_share_pct [format %.1f $slvt_share]
if {$slvt_share <= $slvt_cap_pct} {
  puts [format "PASS  SLVT share %.1f%%, cap %.1f%%" $slvt_share $slvt_cap_pct]
} else {
  fail [format "SLVT share %.1f%% over the cap of %.1f%%" $slvt_share $slvt_cap_pct]
}

# Utilization
# Standard-cell area takes in taps and leaves out fill, as at floorplan.
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / $dbu}]
if {$core_area <= 0 || $macro_area >= $core_area} {
  fail "core area [format %.1f $core_area] um2 leaves no room for standard cells"
  exit 1
}
figure core_area_um2 [format %.1f $core_area]
figure macro_area_um2 [format %.1f $macro_area]
figure standard_cell_area_um2 [format %.1f $cell_area]
figure utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
figure standard_cell_utilization_pct [format %.1f [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]

if {$failures} {
  exit 1
}
