# Clock tree

# Lib cells of the clock-tree-only drive strengths, which the approved Liberty marks dont_use
proc clock_tree_cells {} {
    set cells {}
    set fp [open $::env(KIT_DIR)/clock_tree_cells.txt]
    foreach name [split [string trim [read $fp]] "\n"] {
        lappend cells {*}[get_lib_cells */$name]
    }
    close $fp
    return $cells
}

# Latency of every register and SRAM clock pin at the slow corner, by clock: the spread of the registers,
# and the SRAM clock pins against the registers' mean
proc report_latencies {name} {
    set corner ss_100C_1v60
    set fp [open $::env(OUT_DIR)/${name}_latency.txt w]
    foreach clock {core_clk apb_clk} {
        set registers {}
        set macros {}
        set pins {}
        foreach pin [concat [all_registers -clock_pins -clock $clock] [macro_clock_pins]] {
            dict set pins [get_full_name $pin] $pin
        }
        foreach pin [dict values $pins] {
            set arrival [pin_latency $pin $clock $corner]
            if {$arrival eq ""} continue
            if {[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock} {
                lappend macros [list [get_full_name $pin] $arrival]
            } else {
                lappend registers $arrival
            }
        }
        if {![llength $registers]} continue
        set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
        set low [tcl::mathfunc::min {*}$registers]
        set high [tcl::mathfunc::max {*}$registers]
        set line [format "%s registers %d latency mean %.3f min %.3f max %.3f ns" $clock [llength $registers] $mean $low $high]
        puts $fp $line
        puts "flow: $line"
        foreach item $macros {
            lassign $item pin arrival
            puts $fp [format "%s %s %.3f ns, %+.3f ns from the registers' mean" $clock $pin $arrival [expr {$arrival - $mean}]]
        }
        if {[llength $macros]} {
            set offsets {}
            foreach item $macros {
                lappend offsets [expr {[lindex $item 1] - $mean}]
            }
            puts [format "flow: %s SRAM clock pins %d, from %+.3f to %+.3f ns against the registers' mean" $clock \
                [llength $macros] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
        }
    }
    close $fp
}

# Clock pins of the SRAMs
proc macro_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach name {clk0 clk1} {
            lappend pins [get_pins "[$inst getName]/$name"]
        }
    }
    return $pins
}

# Latest rising arrival of the clock at a clock pin at the corner, in ns; empty if it does not arrive
proc pin_latency {pin clock corner} {
    set vertex [lindex [$pin vertices] 0]
    set latest ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ (\S+) \S+ (\S+) \^} [$path tag] -> scene name] || $scene ne $corner || $name ne $clock} continue
        set time [expr {[$path arrival] * 1e9}]
        if {$latest eq "" || $time > $latest} {
            set latest $time
        }
    }
    $paths finish
    return $latest
}
