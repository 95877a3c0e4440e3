# Worst paths of one mode and corner

# Environment: KIT_DIR, ODB, SPEF, SDC_FILE, SIGNOFF_MODE, CORNER (ss_100C_1v60 or ff_n40C_1v95),
# CHECK (setup or hold), COUNT
set corner $::env(CORNER)
set kit $::env(KIT_DIR)
read_liberty $kit/approved_$corner.lib
foreach lib [lsort [glob $kit/sram/*_$corner.lib]] {
    read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Place of a pin in um: the port's or its instance's origin
proc pin_place {pin} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    if {[$pin is_top_level_port]} {
        set bterm [$block findBTerm [get_full_name $pin]]
        lassign [$bterm getFirstPinLocation] found x y
    } else {
        set inst [sta::sta_to_db_inst [$pin instance]]
        lassign [$inst getLocation] x y
    }
    return [format "(%.0f, %.0f)" [expr {$x / double($units)}] [expr {$y / double($units)}]]
}

# Report each endpoint's worst path with the places of its ends and its cell count
set side [expr {$::env(CHECK) eq "setup" ? "max" : "min"}]
puts "worst $::env(CHECK) paths, mode $::env(SIGNOFF_MODE), $corner"
puts "slack_ns\tstart\tstart_um\tend\tend_um\tcells\tdata_arrival_ns"
set ends [find_timing_paths -path_delay $side -group_path_count $::env(COUNT) -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $ends 0 [expr {$::env(COUNT) - 1}]] {
    set pins [[$path_end path] pins]
    set start [get_property $path_end startpoint]
    set end [$path_end pin]
    set cells 0
    foreach pin $pins {
        if {[$pin is_driver] && ![$pin is_top_level_port]} {
            incr cells
        }
    }
    puts [format "%.3f\t%s\t%s\t%s\t%s\t%d\t%.3f" [expr {[$path_end slack] * 1e9}] [get_full_name $start] \
        [pin_place $start] [get_full_name $end] [pin_place $end] $cells [expr {[$path_end data_arrival_time] * 1e9}]]
}

# Detail of the worst three
report_checks -path_delay $side -group_path_count 3 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3
