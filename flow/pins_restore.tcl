# io_placement has written its database before this hook, so it is written again
source [file join [file dirname [info script]] pins_frozen.tcl]
orfs_write_db $::env(RESULTS_DIR)/3_2_place_iop.odb
