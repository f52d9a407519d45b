# Power grid, second pass: M8 straps, SRAM grids and the M8 to M9 vias

# In one pass with the rails, pdngen takes every rail between two M8 straps
# for an unconnected channel (PDN-0179), although the M9 stacks reach it. So
# the M8 straps and the SRAM grids get a pass of their own.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 straps lie on rails of their own supply and are narrow enough to keep
# clear of the other supply's stacks one row away. VDD rails are at odd
# multiples of the row height above the core's edge.
define_pdn_grid -name straps -voltage_domains CORE -pins M9
add_pdn_stripe -grid straps -layer M8 -width 0.3 -spacing 0.51 -pitch 1.62 -offset 1.35 -starts_with POWER

# The M9 straps are given again here. pdngen drops the straps that join
# nothing in their own pass, which left the first pass without M9 over the
# accumulator (no rows under it) and would leave this pass without M8. Where
# the first pass already has a strap, pdngen adds none.
add_pdn_stripe -grid straps -layer M9 -width 1.4 -spacing 1.1 -pitch 5.0 -offset 1.0 -starts_with POWER
add_pdn_connect -grid straps -layers {M8 M9} -cut_pitch {0.114 0.114}

# Each SRAM's supply pins are M4 stripes across the macro. M5 stripes take
# them up to the M8 straps, which pass over the macro. The stacks are two
# cuts tall, so that most M6 tracks over the macros stay free.
define_pdn_grid -name sram -macro -cells {fakeram7_256x32 fakeram7_64x256 fakeram_256x128} \
  -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.784 -pitch 2.0 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -max_rows 2 -cut_pitch {0.078 0.078}

# The straps end at the core's edges, not at their last via
pdngen -skip_trim

# pdngen keeps a new strap clear of the first pass's straps of the other
# supply by more than the 1.1 um gap, so the VSS strap next to the first
# pass's last VDD strap, over the accumulator's west edge, is not made.
# Every strap position of the 5 um pattern that has no strap gets one here,
# with the extent of its neighbours, and the mesh pass below gives it vias.
set block [ord::get_db_block]
set m9 [[ord::get_db] getTech]
set m9 [$m9 findLayer M9]
foreach {name offset} {VDD 1.0 VSS 3.5} {
  set net [$block findNet $name]
  set present {}
  set wire ""
  foreach sw [$net getSWires] {
    foreach box [$sw getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9 && [$box getDY] > 10 * [$box getDX]} {
        lappend present [expr {([$box xMin] + [$box xMax]) / 2}]
        set ylo [$box yMin]
        set yhi [$box yMax]
        set wire $sw
      }
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set half [expr {int(0.7 * $dbu)}]
  for {set x [expr {[$core xMin] + int($offset * $dbu)}]} {$x + $half <= [$core xMax]} {incr x [expr {5 * $dbu}]} {
    set found 0
    foreach p $present { if {abs($p - $x) < $half} { set found 1 } }
    if {!$found} {
      odb::dbSBox_create $wire $m9 [expr {$x - $half}] $ylo [expr {$x + $half}] $yhi STRIPE
      utl::info FLW 90 "$name M9 strap added at x = [expr {$x / double($dbu)}] um"
    }
  }
}

pdngen -reset
define_pdn_grid -name mesh -existing
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}
pdngen

# Every rail, strap and supply pin must reach the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $::env(REPORTS_DIR)/grid_$net.rpt
}
