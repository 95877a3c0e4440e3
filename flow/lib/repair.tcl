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
