# Hand-off views

set kit $::env(KIT_DIR)
set out $::env(VIEWS_DIR)
set top $::env(TOP)
file mkdir $out

# Load the slow corner alone, so that the timing model carries only its delays
define_corners ss_100C_1v60
read_liberty $kit/approved_ss_100C_1v60.lib
foreach lib [lsort [glob $kit/sram/*_ss_100C_1v60.lib]] {
    read_liberty $lib
}
read_db $::env(OUT_DIR)/13_finish.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Write the layout abstract, the netlist and the constraints
write_abstract_lef -bloat_occupied_layers $out/$top.lef
write_verilog $out/$top.v
write_sdc -no_timestamp $out/$top.sdc

# Extract with the kit's maximum rules for the slow corner. The cut resistances are the kit's.
set tech [ord::get_db_tech]
foreach {layer ohms} {licon 0.0 mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
write_spef $out/${top}_ss_100C_1v60.spef
read_spef $out/${top}_ss_100C_1v60.spef

# Write the slow-corner timing model
write_timing_model -library_name ${top}_ss_100C_1v60 -cell_name $top $out/${top}_ss_100C_1v60.lib
puts "flow: views written to $out"
