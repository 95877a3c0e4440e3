# Stage reports

# Write setup and hold slack at each corner, the clock skew and the cell area to NAME_figures.txt, and print them
proc report_stage {name} {
    set fp [open $::env(OUT_DIR)/${name}_figures.txt w]
    foreach corner {ss_100C_1v60 ff_n40C_1v95} {
        foreach {check side} {setup max hold min} {
            set wns [sta::worst_slack -$side -scene $corner]
            set tns [sta::total_negative_slack -$side -scene $corner]
            puts $fp [format "%s_wns_%s_ns %.3f" $check $corner $wns]
            puts $fp [format "%s_tns_%s_ns %.3f" $check $corner $tns]
            puts [format "flow: %s %s WNS %.3f ns, TNS %.3f ns" $corner $check $wns $tns]
        }
    }

    set cell_area 0.0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
        incr cells
    }
    puts $fp [format "cells %d\ncell_area_um2 %.0f" $cells $cell_area]
    puts [format "flow: %d cells, %.0f um2 without taps and fill" $cells $cell_area]
    close $fp

    set corner ss_100C_1v60
    report_checks -path_delay max -scenes $corner -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
        -group_path_count 5 > $::env(OUT_DIR)/${name}_setup.rpt
    report_checks -path_delay min -scenes ff_n40C_1v95 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
        -group_path_count 5 > $::env(OUT_DIR)/${name}_hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(OUT_DIR)/${name}_electrical.rpt
    report_design_area
}

# Largest slew, over the loaded corners, at the clock pins of registers, clock gates and SRAMs, and at the
# inputs of the tree's own buffers. Sink pins over the limit are listed in NAME_clock_slew.txt.
proc report_clock_slew {name limit} {
    set worst {sink 0.0 tree 0.0}
    set where {sink "" tree ""}
    set over 0
    set fp [open $::env(OUT_DIR)/${name}_clock_slew.txt w]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin_name [[$iterm getMTerm] getName]
            set kind [expr {$pin_name in {CLK clk0 clk1} ? "sink" : "tree"}]
            set pin [get_pins "[[$iterm getInst] getName]/$pin_name"]
            set slew [get_property $pin slew_max]
            if {$slew > [dict get $worst $kind]} {
                dict set worst $kind $slew
                dict set where $kind [get_full_name $pin]
            }
            if {$kind eq "sink" && $slew > $limit} {
                incr over
                puts $fp "[get_full_name $pin] $slew"
            }
        }
    }
    close $fp
    puts [format "flow: worst clock slew %.3f ns at sink %s, %d sinks over %.3f ns; %.3f ns inside the tree at %s" \
        [dict get $worst sink] [dict get $where sink] $over $limit [dict get $worst tree] [dict get $where tree]]
}
