# Pin placement by interface and edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set width [expr {$core_right - $core_left}]
set height [expr {[$core yMax] / double($dbu) - $core_bottom}]

# Ports of one interface in bus order
proc interface_pins {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set bit -1
      regexp {\[(\d+)\]$} $name -> bit
      regsub {\[\d+\]$} $name {} base
      lappend names [list $base $bit $name]
    }
  }
  if {![llength $names]} {
    utl::error FLW 1 "no port matches $pattern"
  }
  set ordered {}
  foreach entry [lsort -index 0 [lsort -integer -index 1 $names]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Spreads an interface evenly over its span of one edge, on the routing
# tracks, with neighbouring pins on alternate layers.
proc place_interface {pins edge from to layers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set pitch [expr {($to - $from) / double([llength $pins])}]
  for {set k 0} {$k < [llength $pins]} {incr k} {
    set layer [[[ord::get_db] getTech] findLayer [lindex $layers [expr {$k % [llength $layers]}]]]
    set grid [$block findTrackGrid $layer]
    set along [expr {round(($from + ($k + 0.5) * $pitch) * $dbu)}]
    if {$edge eq "west"} {
      lassign [$grid getGridPatternY 0] origin lines step
    } else {
      lassign [$grid getGridPatternX 0] origin lines step
    }
    set along [expr {($origin + round(($along - $origin) / double($step)) * $step) / double($dbu)}]

    set pin_width [expr {[$layer getWidth] / double($dbu)}]
    set pin_length [expr {max(2 * $pin_width, ceil([$layer getArea] / $pin_width * 1000) / 1000)}]
    switch $edge {
      north {
        set location [list $along [expr {[$die yMax] / double($dbu)}]]
        set size [list $pin_width $pin_length]
      }
      south {
        set location [list $along 0]
        set size [list $pin_width $pin_length]
      }
      west {
        set location [list 0 $along]
        set size [list $pin_length $pin_width]
      }
    }
    place_pin -pin_name [lindex $pins $k] -layer [$layer getName] -location $location -pin_size $size \
      -force_to_die_boundary
  }
}

set vertical $::env(PIN_LAYERS_NORTH_SOUTH)
set horizontal $::env(PIN_LAYERS_WEST)

# The accumulator stands at the east end, so the outlier and result pins end
# just west of it.
set accum_width [[[ord::get_db] findMaster fakeram_256x128] getWidth]
set accum_left [expr {$core_right - $accum_width / double($dbu) - 1.0}]

# North edge: streams from the HBM side, clock and reset in the middle
place_interface [interface_pins act_*] north [expr {$core_left + 0.08 * $width}] [expr {$core_left + 0.30 * $width}] $vertical
place_interface {clk rst_n} north [expr {$core_left + 0.495 * $width}] [expr {$core_left + 0.505 * $width}] $vertical
place_interface [interface_pins index_*] north [expr {$core_left + 0.745 * $width}] [expr {$core_left + 0.885 * $width}] $vertical
place_interface [interface_pins outlier_*] north [expr {$core_left + 0.885 * $width}] $accum_left $vertical

# South edge: results to the normalization unit
place_interface [interface_pins result_*] south [expr {$core_left + 0.86 * $width}] $accum_left $vertical

# West edge: register port above, test ports below
place_interface [interface_pins reg_*] west [expr {$core_bottom + 0.35 * $height}] [expr {$core_bottom + 0.95 * $height}] $horizontal
place_interface [interface_pins scan_*] west [expr {$core_bottom + 0.05 * $height}] [expr {$core_bottom + 0.30 * $height}] $horizontal
