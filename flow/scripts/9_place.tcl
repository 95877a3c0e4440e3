# Detailed placement and repair at the slow corner

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl
source $::env(FLOW_DIR)/lib/place.tcl
read_stage $::env(OUT_DIR)/8_global_place.odb
hold_pin_drivers

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Buffer scan_en, the resets and other wide nets by location
buffer_high_fanout $::env(FANOUT_THRESHOLD) $::env(FANOUT_LEAF) sky130_fd_sc_hd__buf_4
estimate_parasitics -placement

# Delay cells are for hold repair after the clock tree
set delay_cells [get_lib_cells {*/sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal* */sky130_fd_sc_hd__clkdlybuf*}]
set_dont_use $delay_cells

# Buffer the ports, then repair slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement
estimate_parasitics -placement

# Repair setup
puts "flow: before setup repair: wns [format %.3f [sta::worst_slack -max]] ns"
repair_timing -verbose -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS) -max_passes $::env(REPAIR_PASSES)
restore_pin_drivers
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
estimate_parasitics -placement

# Report setup at the slow corner
set corner ss_100C_1v60
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_checks -path_delay max -scenes $corner -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    -group_path_count 5 > $::env(OUT_DIR)/9_place_setup.rpt
report_check_types -scenes $corner -max_slew -max_capacitance -max_fanout -violators > $::env(OUT_DIR)/9_place_electrical.rpt
report_design_area
set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set fp [open $::env(OUT_DIR)/9_place_timing.txt w]
puts $fp [format "wns_ns %.3f\ntns_ns %.3f" $wns $tns]
close $fp

# Measure the slew at the SRAM address and mask pins
set fp [open $::env(OUT_DIR)/9_place_macro_pins.txt w]
set worst 0.0
foreach pin [get_pins -of_objects [get_cells -hierarchical *u_macro] -filter "direction == input"] {
    set name [get_full_name $pin]
    if {![regexp {/(addr0|addr1|wmask0)\[} $name]} continue
    set slew [get_property $pin slew_max]
    set worst [expr {max($worst, $slew)}]
    puts $fp "$name $slew"
}
close $fp
puts "flow: worst slew at the SRAM address and mask pins [format %.3f $worst] ns"

write_stage 9_place
write_def $::env(OUT_DIR)/9_place.def
write_verilog $::env(OUT_DIR)/9_place.v
