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
    dict for {leaf members} $groups {
        set need 0.0
        set give 1e3
        set registers {}
        foreach member $members {
            lassign $member register member_need member_give
            set need [expr {max($need, $member_need)}]
            set give [expr {min($give, $member_give)}]
            lappend registers $register
        }
        incr inserted [delay_leaf_registers $leaf $registers [expr {min($need, $give)}] $corner skew $delay_cell $edge_cell]
    }
    puts "flow: $inserted skew cells inserted"
}

# Move the clock pins of registers on one leaf net behind a chain of delay cells, ending in a clock
# buffer for a sharp edge, until the first of them arrives the given time later at the corner or the
# chain holds eight cells. The cells are named PREFIX_ID_N, placed on the first register, and need
# legalizing. Returns the number of cells.
proc delay_leaf_registers {leaf registers need corner prefix delay_cell edge_cell} {
    set block [ord::get_db_block]
    set iterms {}
    foreach register $registers {
        lappend iterms [sta::sta_to_db_pin [$register find_pin CLK]]
    }
    set first [[lindex $iterms 0] getInst]
    set first_pin [[lindex $registers 0] find_pin CLK]
    set before [clock_pin_arrival $first_pin $corner]
    lassign [$first getLocation] x y

    # Put the clock buffer at the pins, then delay cells ahead of it on the leaf net, one at a time
    set leaf_net [$block findNet $leaf]
    set loads $iterms
    set added 0
    while {[clock_pin_arrival $first_pin $corner] - $before < $need && $added < 8} {
        set master [[ord::get_db] findMaster [expr {$added == 0 ? $edge_cell : $delay_cell}]]
        set name "${prefix}_[$first getId]_$added"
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
    }
    puts [format "flow: %d registers on %s clocked %.3f ns later by %d cells (needed %.3f ns)" \
        [llength $registers] $leaf [expr {[clock_pin_arrival $first_pin $corner] - $before}] $added $need]
    return $added
}

# Delay the clock of the port registers of a clock that arrive more than the bound before the mean
# of its registers at the corner, to the bound, one leaf net at a time. The sign-off holds port
# registers within 0.5 ns of that mean.
proc delay_early_port_registers {clock corner bound delay_cell edge_cell} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -clock $clock] {
        set arrival [clock_pin_arrival $pin $corner]
        if {$arrival > 0} {
            lappend arrivals $arrival
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    set groups {}
    foreach name [dict keys [port_registers]] {
        set register [get_cells $name]
        if {![string match *sdfxtp* [get_property $register ref_name]]} continue
        set clock_pin [$register find_pin CLK]
        if {$clock_pin eq "NULL" || $clock ni [lmap item [get_property $clock_pin clocks] {get_full_name $item}]} continue
        set need [expr {$mean - $bound - [clock_pin_arrival $clock_pin $corner]}]
        if {$need <= 0} continue
        dict lappend groups [get_full_name [get_nets -of_objects $clock_pin]] [list $register $need]
    }

    set inserted 0
    dict for {leaf members} $groups {
        set need 0.0
        set registers {}
        foreach member $members {
            lassign $member register member_need
            set need [expr {max($need, $member_need)}]
            lappend registers $register
        }
        incr inserted [delay_leaf_registers $leaf $registers $need $corner port_delay $delay_cell $edge_cell]
    }
    puts [format "flow: %s port registers on %d leaf nets delayed to %.3f ns of the mean %.3f ns by %d cells" \
        $clock [dict size $groups] $bound $mean $inserted]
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

# Restitch each chain so that the flops of one leaf clock net follow each other, in the order in which
# the chain first reaches each leaf, with the first and last flop kept in place. A link inside a leaf
# has no clock skew, so hold repair is left with the links between leaves. Writes the new chain list.
proc restitch_chains_by_leaf {chain_file out_file} {
    set block [ord::get_db_block]
    set chains {}
    set fp [open $chain_file]
    foreach line [split [string trim [read $fp]] "\n"] {
        regexp {^(\d+) (.*)$} $line -> k name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "flow: chain $k names $name, which the design does not hold"
        }
        dict lappend chains $k $inst
    }
    close $fp

    set out [open $out_file w]
    set links 0
    dict for {k chain} $chains {
        # Group the middle of the chain by leaf net, in order of first appearance
        set groups {}
        foreach inst [lrange $chain 1 end-1] {
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set order [list [lindex $chain 0]]
        dict for {leaf members} $groups {
            lappend order {*}$members
        }
        lappend order [lindex $chain end]

        # Reconnect each scan input to the output of the flop before it, and remove a repair buffer
        # that fed only the old link
        set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
        foreach inst $order {
            set scd [$inst findITerm SCD]
            set old [$scd getNet]
            $scd disconnect
            if {$old ne "NULL" && $old ne $previous && [unused_buffer_net $old]} {
                remove_driver $old
                odb::dbNet_destroy $old
            }
            $scd connect $previous
            set previous [[$inst findITerm Q] getNet]
            puts $out "$k [$inst getName]"
        }
        incr links [expr {[dict size $groups] + 1}]
        puts "flow: scan chain $k restitched over [dict size $groups] leaf nets"
    }
    close $out
    puts "flow: $links scan links between leaf nets"
}

# Whether a net has no loads and is driven by a buffer
proc unused_buffer_net {net} {
    if {[llength [$net getBTerms]]} {
        return 0
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 0
        }
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    return [expr {$driver ne "" && [string match sky130_fd_sc_hd__*buf_* [[$driver getMaster] getName]]}]
}

# Legalize the new and resized cells with every other cell locked, and route the nets that changed
# since the signatures were taken, with every other wire kept. The router writes its markers to
# STAGE_drc.rpt. Returns the number of changed nets.
proc route_changed_nets {before kept stage} {
    lock_cells $kept LOCKED
    detailed_placement
    lock_cells $kept PLACED
    global_route -end_incremental

    set changed [changed_nets $before]
    puts "flow: [llength $changed] nets changed by the repair"
    if {[llength $changed] == 0} {
        return 0
    }
    set destroyed 0
    foreach net $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "flow: wires of $destroyed changed nets removed"
    set drc_report $::env(OUT_DIR)/${stage}_drc.rpt
    detailed_route -output_drc $drc_report -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1

    # Repair the antennas that the new wires made
    repair_routed_antennas $drc_report $::env(OUT_DIR)/${stage}_antennas.rpt
    return [llength $changed]
}
