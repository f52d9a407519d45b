# The block's activity under another instance name, so that none of it matches the netlist
s/^\( *\)(INSTANCE dut$/\1(INSTANCE core/
