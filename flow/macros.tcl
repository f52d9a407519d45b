# Macro placement: banks in the middle, codebook west, accumulator east

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set width [expr {$core_right - $core_left}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc master_width {master_name} {
  set master [[ord::get_db] findMaster $master_name]
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set channel 8.0

# Table banks
# One row against the south edge, in mirrored pairs whose pin edges face a
# shared channel: the even bank in MY (pins east), the odd one in R0 (pins
# west). The row is centred where the lanes on both sides meet it.
set banks {}
foreach inst [macros_of fakeram7_256x32] {
  if {![regexp {u_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 10 "bank [$inst getName] has no index in its name"
  }
  lappend banks [list $index $inst]
}
if {[llength $banks] != 8} {
  utl::error FLW 11 "expected 8 table banks, found [llength $banks]"
}
set banks [lsort -integer -index 0 $banks]
set bank_width [master_width fakeram7_256x32]
set bank_height [expr {[[[ord::get_db] findMaster fakeram7_256x32] getHeight] / double($dbu)}]
set pair_gap 2.0
set pair_width [expr {2 * $bank_width + $channel}]
set row_width [expr {4 * $pair_width + 3 * $pair_gap}]
set row_left [expr {$core_left + 0.6 * $width - $row_width / 2}]
foreach entry $banks {
  lassign $entry index inst
  set pair [expr {$index / 2}]
  set x [expr {$row_left + $pair * ($pair_width + $pair_gap)}]
  if {$index % 2} {
    set x [expr {$x + $bank_width + $channel}]
    set orient R0
  } else {
    set orient MY
  }
  place_macro -macro_name [$inst getName] -location [list $x $core_bottom] -orientation $orient
}

# Codebook store
# Against the south edge in the west part, pins facing east to the builder
set codebook [macros_of fakeram7_64x256]
if {[llength $codebook] != 1} {
  utl::error FLW 12 "expected one codebook store, found [llength $codebook]"
}
set codebook_x [expr {$core_left + 0.08 * $width}]
place_macro -macro_name [[lindex $codebook 0] getName] -location [list $codebook_x $core_bottom] -orientation MY

# Accumulator
# Full height at the east end, pins facing west to the completion logic
set accum [macros_of fakeram_256x128]
if {[llength $accum] != 1} {
  utl::error FLW 13 "expected one accumulator, found [llength $accum]"
}
set accum_width [master_width fakeram_256x128]
set accum_x [expr {$core_right - $accum_width}]
place_macro -macro_name [[lindex $accum 0] getName] -location [list $accum_x $core_bottom] -orientation R0

# Keep-outs
# Room beside each pin edge for the hold buffers on the SRAM inputs. A soft
# blockage keeps global placement out, and repair may still place buffers
# there.
set keepout [expr {round(3.0 * $dbu)}]
foreach inst [concat [macros_of fakeram7_256x32] $codebook $accum] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set blockage [odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $keepout}] [$box yMax]]
  } else {
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $keepout}] [$box yMin] [$box xMin] [$box yMax]]
  }
  $blockage setSoft
}
