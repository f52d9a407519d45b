# The M9 VSS strap at x = 354.58 um and its vias taken out, as pdngen left the grid
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set x [expr {round(354.58 * $dbu)}]
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box xMin] < $x && [$box xMax] > $x && ([$box isVia] || [[$box getTechLayer] getName] eq "M9")} {
      odb::dbSBox_destroy $box
    }
  }
}
