# laiwu_gemv, functional mode (ps, fF)

# Clocks
create_clock -name clk -period 833 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# The flow exports SCAN_EN_FREE to leave scan_en and scan_mode free, so that
# placement and hold repair also see the shift paths. Sign-off holds them low.
if {[info exists ::env(SCAN_EN_FREE)]} {
  # The tester changes scan_en only while both clocks are stopped, at least
  # 12 core periods (9.996 ns) before the next rising edge of clk and of
  # reg_clk and at least one core period after the last. Its fanout gets
  # those twelve cycles to settle, and hold is checked at the launch edge.
  # The scan shift simulation (tb/scan_shift_tb.sv, run by
  # scripts/scan_shift.sh on the routed netlist) asserts this at the ports
  # for every scan_en change around its capture window, and fails otherwise.
  set_multicycle_path -setup 12 -from [get_ports scan_en]
  set_multicycle_path -hold 11 -from [get_ports scan_en]
  # The crossing bound below would otherwise take scan_en into the reg_clk
  # registers' enables, a path that no mode times, and steer repair to it.
  # The same protocol keeps scan_en 12 core periods ahead of reg_clk.
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks reg_clk]
} else {
  # scan_en is low in functional mode
  set_case_analysis 0 [get_ports scan_en]
  # scan_mode is low in functional mode
  set_case_analysis 0 [get_ports scan_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their arcs carry 10%.
foreach macro {fakeram7_256x32 fakeram7_64x256 fakeram_256x128} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set reg_clock [at_mean_arrival reg_clk]

proc port_budget {clock budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$clock -max $budget [get_ports $inputs]
    set_input_delay {*}$clock -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$clock -max $budget [get_ports $outputs]
    set_output_delay {*}$clock -min 0 [get_ports $outputs]
  }
}

# Index stream
port_budget $core_clock 330 {index_tvalid index_tdata[*] index_tlast} {index_tready}

# Activation and codebook stream
port_budget $core_clock 415 {act_tvalid act_tdata[*] act_tuser[*] act_tlast} {act_tready}

# Outlier stream
port_budget $core_clock 415 {outlier_tvalid outlier_tdata[*] outlier_tlast} {outlier_tready}

# Result stream
port_budget $core_clock 375 {result_tready} {result_tvalid result_tdata[*] result_tlast}

# Register port
port_budget $reg_clock 2750 {reg_req reg_we reg_addr[*] reg_wdata[*]} {reg_ack reg_rdata[*]}

# Test ports, 40% of the clock of their chain (chain 7 is on reg_clk)
# scan_en and scan_mode count from clk alone. Where they reach reg_clk
# registers, the crossing bound below applies.
port_budget $core_clock 333.2 {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]} \
  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
port_budget $reg_clock 2000 {scan_in[7]} {scan_out[7]}

# Clock-domain crossings
# Configuration crosses under a synchronized START toggle, and status comes
# back through a synchronized request and acknowledge, so the data is held
# while it crosses. Bound each crossing to one core period, so that the data
# settles before its qualifier, and drop hold, since the clocks have no phase
# relation.
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay 833 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Asynchronous resets
# rst_n and reg_rst_n are asynchronous at the pins and reach only the first
# stages of their synchronizers in both domains. Bound that wire to one core
# period and drop hold, since the pins have no clock.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 833 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]
