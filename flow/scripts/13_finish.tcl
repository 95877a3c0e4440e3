# Fill and final views

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/report.tcl
set ::clock_tree_built 1
read_stage $::env(OUT_DIR)/12_eco_size.odb

# Fill every free site, decap first. The approved list holds no decap_12.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

# Final database, DEF and netlist, written before any extraction
write_stage 13_finish
write_def $::env(OUT_DIR)/13_finish.def
write_verilog $::env(OUT_DIR)/13_finish.v
write_verilog -include_pwr_gnd $::env(OUT_DIR)/13_finish_power.v
report_design_area
