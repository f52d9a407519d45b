# The M9 VDD strap at x = 102.08 um drawn on VSS instead
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x [expr {round(102.08 * $dbu)}]
set ground [lindex [[$block findNet VSS] getSWires] 0]
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box xMin] < $x && [$box xMax] > $x} {
      set layer [$box getTechLayer]
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $ground $layer {*}$shape STRIPE
    }
  }
}
