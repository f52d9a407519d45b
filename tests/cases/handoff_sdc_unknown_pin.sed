# The functional SDC with its first reference register renamed to one that
# the netlist does not have
0,/-reference_pin \[get_pins {[^}]*}\]/s//-reference_pin [get_pins {u_missing\/CLK}]/
