# Driver sizing on the extracted ECO wires

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/repair.tcl
source $::env(FLOW_DIR)/lib/extract.tcl
source $::env(FLOW_DIR)/lib/eco.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl
source $::env(FLOW_DIR)/lib/sizing.tcl
source $::env(FLOW_DIR)/lib/report.tcl
set ::clock_tree_built 1
read_stage $::env(OUT_DIR)/12_eco.odb
set_thread_count $::env(ROUTE_THREADS)
pad_cells
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    read_spef -corner $corner $::env(OUT_DIR)/12_eco_$corner.spef
}

# Size up the cells that drive a pin over its limit on the extracted wires. The ECO's repair sees no
# parasitics on the nets that it makes, so a buffer that it inserts can be left on a long wire: a
# clkbuf_1 drove 950 um and 153 fF with 2.8 ns of slew in one layout.
if {[size_until_clean 12_eco_size 3 $::env(OUT_DIR)/12_eco_size_overloads.rpt \
        sky130_fd_sc_hd__buf_8] > 0} {
    puts "flow: wrote $::env(OUT_DIR)/12_eco_size.odb"
    report_stage 12_eco_size
    report_check_types -max_slew -max_capacitance -violators
} else {
    file copy -force $::env(OUT_DIR)/12_eco.odb $::env(OUT_DIR)/12_eco_size.odb
    puts "flow: nothing changed, $::env(OUT_DIR)/12_eco.odb kept as 12_eco_size.odb"
}
