# Repair buffers join the supply nets; ORFS connects them only at its final report
global_connect
