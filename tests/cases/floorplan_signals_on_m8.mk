# Flow settings that let signals onto M8, which the floorplan check must refuse
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
export PIN_LAYERS_WEST = M4 M6
export PIN_LAYERS_NORTH_SOUTH = M5 M7
export CORE_UTILIZATION_TARGET = 46
export MACRO_ROWS_HALO_X = 1.08
export SCAN_CHAINS_CLK = 7
export SCAN_CHAINS_REG_CLK = 1
