# Power grid, first pass: rails on M1 and M2, M9 straps and the stacks between them

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The package bumps land on M9, so the block's supply pins are there. Each
# supply gets a 1.4 um M9 strap every 5 um, so that a 16 um bump pad covers
# three straps of its rail. The 1.1 um gaps meet the spacing of wide M9.
define_pdn_grid -name rails -voltage_domains CORE -pins M9
add_pdn_stripe -grid rails -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid rails -layer M9 -width 1.4 -spacing 1.1 -pitch 5.0 -offset 1.0 -starts_with POWER
add_pdn_connect -grid rails -layers {M1 M2}

# Stacks from the rails to M9 are two cuts wide, so that they take few
# signal tracks. Their cuts stand 0.114 um apart, because pdngen's own pitch
# breaks the V6 and V8 spacing rules.
add_pdn_connect -grid rails -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}
