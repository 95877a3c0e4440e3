# Power grid

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
read_stage $::env(OUT_DIR)/5_tapcells.odb

source $::env(FLOW_DIR)/lib/grid.tcl
check_supplies

write_stage 6_grid
