# Timing repair at both corners

# Repair setup, judged at the slow corner, then hold, judged at the fast corner, with the SRAM pin drivers
# held in place. Hold repair never takes setup slack below the margin.
proc repair_both_corners {setup_margin hold_margin} {
    hold_pin_drivers
    repair_timing -verbose -setup -setup_margin $setup_margin -repair_tns $::env(REPAIR_TNS) \
        -max_passes $::env(REPAIR_PASSES)
    repair_timing -verbose -hold -hold_margin $hold_margin -setup_margin $setup_margin
    restore_pin_drivers
}

# Keep apart the cells that break the kit's rules when they abut: conb_1 beside some cells, and
# and2_0 to the right of o21ai_0, which gave 26 npc.2 markers at sign-off
proc pad_cells {} {
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set_placement_padding -masters sky130_fd_sc_hd__and2_0 -left 1
}
