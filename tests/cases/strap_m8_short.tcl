# The M8 VDD strap at y = 42.93 um cut 10 um short of the core's east edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set y [expr {round(42.93 * $dbu)}]
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box yMin] < $y && [$box yMax] > $y && [$box getDX] > 100 * $dbu} {
      set layer [$box getTechLayer]
      set shape [list [$box xMin] [$box yMin] [expr {[$box xMax] - 10 * $dbu}] [$box yMax]]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer {*}$shape STRIPE
    }
  }
}
