# Driver sizing on the extracted wires of the forced trigger ECO

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/repair.tcl
source $::env(FLOW_DIR)/lib/extract.tcl
source $::env(FLOW_DIR)/lib/eco.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl
source $::env(FLOW_DIR)/lib/sizing.tcl
source $::env(FLOW_DIR)/lib/report.tcl
set ::clock_tree_built 1
set out_dir $::env(OUT_DIR)
read_stage $out_dir/force_trigger_routed.odb
set_thread_count $::env(ROUTE_THREADS)
pad_cells
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    read_spef -corner $corner $out_dir/force_trigger_routed_$corner.spef
}

# Size up the cells that drive a pin over its limit, as the base flow does after its own ECO
set changed [size_until_clean force_trigger_sized 3 $out_dir/force_trigger_overloads.rpt \
    sky130_fd_sc_hd__buf_8]
if {$changed > 0} {
    puts "eco: $changed nets changed by sizing on the extracted wires"
    report_stage force_trigger_sized
} else {
    file copy -force $out_dir/force_trigger_routed.odb $out_dir/force_trigger_sized.odb
    foreach corner {ss_100C_1v60 ff_n40C_1v95} {
        file copy -force $out_dir/force_trigger_routed_$corner.spef $out_dir/force_trigger_sized_$corner.spef
    }
    puts "eco: nothing changed, force_trigger_routed.odb kept as force_trigger_sized.odb"
}
