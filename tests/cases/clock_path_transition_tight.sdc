# Functional constraints with a clock-path transition limit that no tree meets
source [file join [file dirname [info script]] ../../constraints/laiwu_gemv_func.sdc]

# 20 ps is tighter than the slew at either clock port
set_max_transition -clock_path 20 [all_clocks]
