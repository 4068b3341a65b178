source $::env(FLOW_DIR)/scripts/load.tcl
read_db $::env(STAGE_DIR)/$::env(IMAGE_STAGE).odb
write_def $::env(STAGE_DIR)/$::env(IMAGE_STAGE).def
