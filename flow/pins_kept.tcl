# IO placement stage: the floorplan's pins stay

# The pins were placed by interface with the floorplan. place_pins would place
# them again (and stops on the stored pin groups), so this stage only passes
# the database on.
orfs_write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
exit
