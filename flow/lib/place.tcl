# Placement

# Split every signal net with more than threshold loads into a tree of buffers over clusters of at most
# max_loads nearby loads. repair_design re-estimates such a net after each change, which took minutes a
# net at the size of scan_en (about 8,000 loads).
proc buffer_high_fanout {threshold max_loads buffer_name} {
    set block [ord::get_db_block]
    set buffer [[ord::get_db] findMaster $buffer_name]
    set count 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} continue
        set loads {}
        set driver_inst ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            } elseif {[$iterm isOutputSignal]} {
                set driver_inst [$iterm getInst]
            }
        }
        if {[llength $loads] <= $threshold} continue
        if {[is_clock_net $net]} continue
        set before [llength $loads]
        set levels 0
        while {[llength $loads] > $max_loads} {
            set loads [buffer_clusters $net $loads $max_loads $buffer count]
            incr levels
        }
        puts "flow: [$net getName]: $before loads under $levels levels of buffers"
    }
    puts "flow: $count fanout buffers inserted"
}

# Whether a net carries a clock: any of its loads is a clock pin or a clock gate input
proc is_clock_net {net} {
    foreach iterm [$net getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && ($name in {CLK clk0 clk1})} {
            return 1
        }
    }
    return 0
}

# Move the loads in groups of nearby pins onto new buffers driven by the net; returns the buffers' inputs
proc buffer_clusters {net loads max_loads buffer counter} {
    upvar $counter count
    set block [ord::get_db_block]
    set groups [list $loads]
    set done {}
    while {[llength $groups]} {
        set group [lindex $groups 0]
        set groups [lrange $groups 1 end]
        if {[llength $group] <= $max_loads} {
            lappend done $group
            continue
        }

        # Halve the group across its longer side
        set xs {}
        set ys {}
        foreach iterm $group {
            lassign [$iterm getAvgXY] ok x y
            lappend xs $x
            lappend ys $y
        }
        set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set keyed {}
        foreach iterm $group x $xs y $ys {
            lappend keyed [list [expr {$span_x >= $span_y ? $x : $y}] $iterm]
        }
        set sorted {}
        foreach item [lsort -integer -index 0 $keyed] {
            lappend sorted [lindex $item 1]
        }
        set half [expr {[llength $sorted] / 2}]
        lappend groups [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }

    set inputs {}
    foreach group $done {
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [$iterm getAvgXY] ok x y
            incr sum_x $x
            incr sum_y $y
        }
        set name "fanout_[$net getId]_$count"
        set inst [odb::dbInst_create $block $buffer $name]
        set out_net [odb::dbNet_create $block "${name}_net"]
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $out_net
        }
        [$inst findITerm X] connect $out_net
        [$inst findITerm A] connect $net
        $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $inst setPlacementStatus PLACED
        lappend inputs [$inst findITerm A]
        incr count
    }
    return $inputs
}
