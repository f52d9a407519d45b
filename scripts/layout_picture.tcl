# Instance boxes of a placed or routed database, by unit, for the layout picture
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set out [open $::env(PICTURE_BOXES) w]
set die [$block getDieArea]
puts $out "die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set unit macro
  } elseif {[string match "TAPCELL*" [$master getName]] || [$master isFiller]} {
    continue
  } else {
    set unit other
    regexp {^(u_[a-z_]+)} [$inst getName] -> unit
  }
  set box [$inst getBBox]
  puts $out "$unit [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
close $out
