# Congestion of a placed database before the clock tree

set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [glob $libs/*_LVT_SS_*.lib*] { read_liberty $lib }
read_db $::env(PROBE_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Layers and adjustment of the platform's global route
set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -allow_congestion -congestion_report_file $::env(PROBE_REPORT) -verbose

# u_xbar region
set block [ord::get_db_block]
set xmin 1e9; set ymin 1e9; set xmax -1e9; set ymax -1e9
foreach inst [$block getInsts] {
  if {![string match "u_xbar.*" [$inst getName]]} { continue }
  set box [$inst getBBox]
  set xmin [expr {min($xmin, [ord::dbu_to_microns [$box xMin]])}]
  set ymin [expr {min($ymin, [ord::dbu_to_microns [$box yMin]])}]
  set xmax [expr {max($xmax, [ord::dbu_to_microns [$box xMax]])}]
  set ymax [expr {max($ymax, [ord::dbu_to_microns [$box yMax]])}]
}
puts "u_xbar region: $xmin $ymin $xmax $ymax"
