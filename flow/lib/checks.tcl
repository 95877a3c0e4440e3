# Flow checks

# Fail on unconstrained endpoints, unclocked registers, loops and the like
proc check_constraints {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
    set report [string trim [sta::redirect_string_end]]
    if {$report ne ""} {
        puts $report
        error "flow: check_setup found problems in the constraints"
    }
    puts "flow: check_setup clean"
}

# Fail on a macro off the grid, outside the core, rotated, overlapping another or closer to a core edge
# than a channel without being flush
proc check_macros {macros channel} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set channel_units [dbu $channel]
    set problems {}
    foreach inst $macros {
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getOrient] ni {R0 MX}} {
            lappend problems "$name is turned ([$inst getOrient]); its met4 supply bars must cross the met5 straps"
        }
        foreach value [list [$box xMin] [$box yMin]] {
            if {$value % $grid} {
                lappend problems "$name is off the manufacturing grid"
            }
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        foreach {gap side} [list [expr {[$box xMin] - [$core xMin]}] left [expr {[$box yMin] - [$core yMin]}] bottom \
                                 [expr {[$core xMax] - [$box xMax]}] right [expr {[$core yMax] - [$box yMax]}] top] {
            if {$gap > 0 && $gap < $channel_units} {
                lappend problems "$name leaves [microns $gap] um to the $side core edge, under the $channel um channel"
            }
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend problems "$name is not fixed"
        }
        foreach other $macros {
            if {$other eq $inst} continue
            set obox [$other getBBox]
            if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
                lappend problems "$name overlaps [$other getName]"
            }
        }
    }
    if {[llength $problems]} {
        puts [join $problems "\n"]
        error "flow: illegal macro placement"
    }
    puts "flow: [llength $macros] macros placed legally"
}

# Fail on any supply pin that is not on its net, or a supply net that the grid does not reach
proc check_supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? "VPWR" : "VGND"}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                incr open
                if {$open <= 20} {
                    puts "flow: [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
                }
            }
        }
    }
    if {$open} {
        error "flow: $open supply pins unconnected"
    }
    foreach net {VPWR VGND} {
        if {[catch {check_power_grid -net $net} result] || $result == 0} {
            error "flow: the grid of $net is not connected: $result"
        }
    }
    puts "flow: every supply pin connected, both grids whole"
}
