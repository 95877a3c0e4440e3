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

# Insert diodes where the routed wires hold a gate over a ratio, with a margin for what the checker
# leaves out (metal inside the SRAMs), and route them. Rounds go on while diodes go in, since each
# round puts at most ten on a gate. Returns the nets that the checker still finds.
proc repair_routed_antennas {drc_report report_file} {
    set diode [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
    for {set round 1} {$round <= $::env(ANTENNA_ROUNDS)} {incr round} {
        set before [diode_count $diode]
        repair_antennas $::env(ANTENNA_DIODE) -iterations 1 -ratio_margin $::env(ANTENNA_ROUTED_MARGIN)
        set added [expr {[diode_count $diode] - $before}]
        puts "flow: antenna round $round: $added diodes inserted"
        if {$added == 0} {
            break
        }
        detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1
    }
    set violations [check_antennas -report_file $report_file]
    puts "flow: $violations nets left with antenna violations"
    return $violations
}

proc diode_count {diode} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getMaster] eq $diode} {
            incr count
        }
    }
    return $count
}
