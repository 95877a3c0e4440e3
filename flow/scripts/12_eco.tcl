# Timing ECO on the routed layout

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl
source $::env(FLOW_DIR)/lib/repair.tcl
source $::env(FLOW_DIR)/lib/extract.tcl
source $::env(FLOW_DIR)/lib/eco.tcl
source $::env(FLOW_DIR)/lib/report.tcl
set ::clock_tree_built 1
read_stage $::env(OUT_DIR)/12_detail_route.odb
set_thread_count $::env(ROUTE_THREADS)
pad_cells

# Read the parasitics that the routing stage extracted after it wrote its database. Extracting here
# would rewrite the kept wires at pins, which the router then rejects (DRT-1010).
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    read_spef -corner $corner $::env(OUT_DIR)/12_detail_route_$corner.spef
}
report_stage 12_eco_routed

# Undo the skew of port registers, which the port skew limit forbids, and clock later the port
# registers that the tree reaches well before its mean. On the extracted wires the FIFO's read
# registers at the bottom edge came 0.61 ns before the mean at ss_100C_1v60, where the placement
# estimate of the clock tree stage had them within 0.25 ns.
set before [net_signatures]
set kept [cell_masters]
global_route -start_incremental
unskew_port_registers
# The chain ends in a clkbuf_8, which drives a leaf's registers like the leaf buffer, and steps in
# clkbuf_4 of about 0.25 ns: a clkbuf_4 at the registers gave 222 ps of clock slew at tt_025C_1v80,
# and the skew step's delay cell, 0.8 ns a step, took some registers past the mean by the bound.
delay_early_port_registers core_clk ss_100C_1v60 $::env(PORT_SKEW_BOUND) $::env(SKEW_EDGE_CELL) $::env(CTS_LEAF_BUFFER)

# Repair slew, capacitance, setup and hold where the extracted wires broke them. The margins are
# smaller than the earlier stages', because these parasitics are the extracted ones.
set slew_margin 10
set cap_margin 10
set setup_margin 0.05
set hold_margin 0.05
hold_pin_drivers
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_design -verbose -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports {scan_en scan_mode}]
# Buffer removal crashed on the routed database (signal 11 in UnbufferMove), so it is skipped
repair_timing -verbose -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $::env(REPAIR_PASSES) \
    -skip_buffer_removal
repair_timing -verbose -hold -hold_margin $hold_margin -setup_margin $setup_margin

# Repair setup with the reset synchronizers bypassed too. In shift the resets reach apb_pready
# through the bypass within their 12.5 ns bound, a path that the functional repair never sees and
# that missed by 0.17 ns at sign-off.
set_case_analysis 1 [get_ports scan_mode]
repair_timing -verbose -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $::env(REPAIR_PASSES) \
    -skip_buffer_removal
set_case_analysis 0 [get_ports scan_mode]
restore_pin_drivers

# Legalize only the new and resized cells, so that every cell that the ECO did not touch keeps the
# place that its routed wires reach, and route the nets that the repair changed
if {[route_changed_nets $before $kept 12_eco] > 0} {
    # Save the database before extracting again, since extraction rewrites the wires and drops the
    # router's patches, which left 1,593 met3 minimum-area violations at sign-off
    write_stage 12_eco
    extract_corners $::env(OUT_DIR)/12_eco
    report_stage 12_eco
} else {
    # Keep the routed database as it was written, for the same reason
    file copy -force $::env(OUT_DIR)/12_detail_route.odb $::env(OUT_DIR)/12_eco.odb
    foreach corner {ss_100C_1v60 ff_n40C_1v95} {
        file copy -force $::env(OUT_DIR)/12_detail_route_$corner.spef $::env(OUT_DIR)/12_eco_$corner.spef
    }
    puts "flow: nothing changed, $::env(OUT_DIR)/12_detail_route.odb kept as 12_eco.odb"
}
