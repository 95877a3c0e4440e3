# Fill and final views of the forced trigger ECO

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/report.tcl
set ::clock_tree_built 1
set out_dir $::env(OUT_DIR)
read_stage $out_dir/force_trigger_sized.odb

# Fill every free site as the base flow does, so that the gaps that no new cell took get their
# old fill cells back under the same names
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

write_db $out_dir/force_trigger.odb
write_def $out_dir/force_trigger.def
write_verilog $out_dir/force_trigger.v
write_verilog -include_pwr_gnd $out_dir/force_trigger_power.v
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    read_spef -corner $corner $out_dir/force_trigger_sized_$corner.spef
}
report_stage force_trigger
