# ECO on the routed database: timing repair against extracted parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Extracted parasitics
# The macros' M8 and M9 straps need a resistance before extraction reads them
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# One set of rules serves both corners, and each corner reads the SPEF
# itself, since a single read leaves the fast corner's hold a few ps off
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_4_eco_before.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_4_eco_before.spef
puts "Before the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Connections and places before repair
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  dict set signatures [$net getName] [net_signature $net]
}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getMaster]]
}

# Repair
remove_fillers
global_route -start_incremental

# SRAM clock pins
# Hung straight on a register's leaf net, an SRAM's clock pin loads that leaf
# and clocks its registers late (the accumulator's partner leaf held eleven
# port registers 40 to 50 ps after the mean). Each SRAM gets a buffer of its
# own on that leaf. The buffer clocks the SRAM later, so its inputs need more
# hold delay, which the hold repair below adds.
set sram_index 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L \
    -load_pins [get_pins "[$inst getName]/clk"] \
    -location [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] \
    -buffer_name sram_clock_buffer_$sram_index -net_name sram_clock_$sram_index
  incr sram_index
}
utl::info FLW 61 "$sram_index SRAM clock pins buffered"

# Clock slew
# Sign-off holds clock pins to 60 ps at TT, which is about 85 ps at SS, and
# a few leaf nets exceed it. Their drivers are upsized one step until every
# clock pin sees at most 80 ps at SS.
set next_size {
  BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
  BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L
  ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L
  ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
  ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L
}
for {set pass 0} {$pass < 3} {incr pass} {
  set drivers [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    if {[sta::time_ui_sta [get_property $pin slew_max]] * 1e12 <= 80.0} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  if {![dict size $drivers]} {
    break
  }
  dict for {name driver} $drivers {
    set master [[$driver getMaster] getName]
    if {[dict exists $next_size $master]} {
      $driver swapMaster [[ord::get_db] findMaster [dict get $next_size $master]]
      utl::info FLW 62 "$name upsized from $master for clock slew"
    } else {
      utl::warn FLW 63 "$name ($master) drives a clock pin over 80 ps and has no larger size here"
    }
  }
}
# Sign-off reads slews a little above the flow's estimates, so slew and
# capacitance get a margin here
repair_design -slew_margin 10 -cap_margin 10
repair_timing_helper
detailed_placement
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [list {*}[$inst getLocation] [$inst getMaster]]} {
    lappend moved $inst
  }
}
set dirty [dict create]
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set dirty [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    dict set dirty $name $net
  }
}
dict for {name net} $dirty {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 60 "[llength $moved] cells changed or moved, [dict size $dirty] nets routed again"
global_route -end_incremental

# Detailed routing as the flow's stage runs it
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1]
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "The ECO left unrouted nets"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Figures after
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_after.spef
read_spef -corner slow $::env(RESULTS_DIR)/5_4_eco_after.spef
read_spef -corner fast $::env(RESULTS_DIR)/5_4_eco_after.spef
puts "After the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
