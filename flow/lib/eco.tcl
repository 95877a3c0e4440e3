# Clock ECOs

# Delay the clock of registers whose setup slack at the slow corner is below the target, where the paths
# that they launch have the slack to give. The clock pins of such registers on one leaf net move behind
# a chain of delay cells, ending in a clock buffer for a sharp edge, until the worst of them reaches the
# target. A register is left alone when its own paths would then fall below the target, which also keeps
# counters and other loops out. The new cells are placed on the registers and need legalizing.
proc skew_late_registers {corner target delay_cell edge_cell} {
    # Read the failing registers first, since every search frees the paths of the one before
    set failing {}
    foreach path [find_timing_paths -path_delay max -scenes $corner -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $target -sort_by_slack] {
        lappend failing [list [[$path pin] instance] [$path slack]]
    }

    set groups {}
    foreach item $failing {
        lassign $item register slack
        set clock_pin [$register find_pin CLK]
        if {$clock_pin eq "NULL"} continue
        set need [expr {$target - $slack * 1e9}]
        set launched [lindex [find_timing_paths -path_delay max -scenes $corner -from $register] 0]
        set give [expr {$launched eq "" ? 1e3 : [$launched slack] * 1e9 - $target}]
        if {$give < $need} {
            puts [format "flow: %s needs %.3f ns, its own paths give %.3f ns, left alone" [get_full_name $register] $need $give]
            continue
        }
        set leaf [get_full_name [get_nets -of_objects $clock_pin]]
        dict lappend groups $leaf [list $register $need $give]
    }

    set inserted 0
    set block [ord::get_db_block]
    dict for {leaf members} $groups {
        set need 0.0
        set give 1e3
        set iterms {}
        foreach member $members {
            lassign $member register member_need member_give
            set need [expr {max($need, $member_need)}]
            set give [expr {min($give, $member_give)}]
            lappend iterms [sta::sta_to_db_pin [$register find_pin CLK]]
        }
        set need [expr {min($need, $give)}]
        set first [[lindex $iterms 0] getInst]
        set first_pin [[lindex [lindex $members 0] 0] find_pin CLK]
        set before [clock_pin_arrival $first_pin $corner]
        lassign [$first getLocation] x y

        # Put the clock buffer at the pins, then delay cells ahead of it on the leaf net, one at a time
        set leaf_net [$block findNet $leaf]
        set loads $iterms
        set added 0
        while {[clock_pin_arrival $first_pin $corner] - $before < $need && $added < 8} {
            set master [[ord::get_db] findMaster [expr {$added == 0 ? $edge_cell : $delay_cell}]]
            set name "skew_[$first getId]_$added"
            set inst [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "${name}_net"]
            $net setSigType CLOCK
            foreach load $loads {
                $load disconnect
                $load connect $net
            }
            [$inst findITerm X] connect $net
            [$inst findITerm A] connect $leaf_net
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set loads [list [$inst findITerm A]]
            incr added
            incr inserted
        }
        puts [format "flow: %d registers on %s clocked %.3f ns later by %d cells (needed %.3f ns)" \
            [llength $members] $leaf [expr {[clock_pin_arrival $first_pin $corner] - $before}] $added $need]
    }
    puts "flow: $inserted skew cells inserted"
}

# Latest rising arrival of the clock at a clock pin at the corner, in ns
proc clock_pin_arrival {pin corner} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set latest 0.0
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[lindex [split [$path tag] " "] 1] ne $corner} continue
        set latest [expr {max($latest, [$path arrival] * 1e9)}]
    }
    $paths finish
    return $latest
}
