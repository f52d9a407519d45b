# The final netlist with reg_ack turned into an input
s/^ output reg_ack;$/ input reg_ack;/
