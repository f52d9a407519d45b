# The first M8 VSS strap, at y = 3.24 um, drawn 0.2 um wide instead of 0.3 um
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set y [expr {round(3.24 * $dbu)}]
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box yMin] < $y && [$box yMax] > $y && [$box getDX] > 100 * $dbu} {
      set layer [$box getTechLayer]
      set shape [list [$box xMin] [expr {$y - round(0.1 * $dbu)}] [$box xMax] [expr {$y + round(0.1 * $dbu)}]]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer {*}$shape STRIPE
    }
  }
}
