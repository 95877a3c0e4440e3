# Library setup

set kit $::env(KIT_DIR)
set flow_dir $::env(FLOW_DIR)
set_thread_count $::env(THREADS)

# Timing views: the approved cells and the run-time SRAM copies, slow and fast
define_corners ss_100C_1v60 ff_n40C_1v95
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    read_liberty -corner $corner $kit/approved_$corner.lib
    foreach lib [lsort [glob $kit/sram/*_$corner.lib]] {
        read_liberty -corner $corner $lib
    }
}

# Technology and cell layouts, read before a netlist is linked
proc read_layouts {} {
    global kit
    read_lef $kit/tech.lef
    read_lef $kit/cells.lef
    foreach lef [lsort [glob $kit/sram/*.lef]] {
        read_lef $lef
    }
}

# Settings that need the design loaded
proc design_setup {} {
    # Cells that the tools never pick
    set_dont_use {sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8}

    # Layer parasitics for estimates before extraction
    set_layer_rc -layer li1 -capacitance 1.499e-04 -resistance 7.176e-02
    set_layer_rc -layer met1 -capacitance 1.72375e-04 -resistance 8.929e-04
    set_layer_rc -layer met2 -capacitance 1.36233e-04 -resistance 8.929e-04
    set_layer_rc -layer met3 -capacitance 2.14962e-04 -resistance 1.567e-04
    set_layer_rc -layer met4 -capacitance 1.48128e-04 -resistance 1.567e-04
    set_layer_rc -layer met5 -capacitance 1.54087e-04 -resistance 1.781e-05
    set_layer_rc -via mcon -resistance 9.249146e-3
    set_layer_rc -via via -resistance 4.5e-3
    set_layer_rc -via via2 -resistance 3.368786e-3
    set_layer_rc -via via3 -resistance 0.376635e-3
    set_layer_rc -via via4 -resistance 0.00580e-3
    set_wire_rc -signal -layer met2
    set_wire_rc -clock -layer met3
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
}

# Read a stage database with its constraints
proc read_stage {odb} {
    read_db $odb
    design_setup
    read_sdc $::env(SDC_FILE)
}

# Save a stage database
proc write_stage {name} {
    write_db $::env(OUT_DIR)/$name.odb
    puts "flow: wrote $::env(OUT_DIR)/$name.odb"
}
