# Scan

# Replace an instance by one of another master under the same name, keeping its place and the nets of
# the pins that both masters have
proc replace_master {inst master} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set new [odb::dbInst_create $block $master $name]
    $new setOrient $orient
    $new setLocation {*}$location
    if {$status ne "NONE"} {
        $new setPlacementStatus $status
    }
    dict for {pin net} $nets {
        [$new findITerm $pin] connect $net
    }
    return $new
}

# Clock port that reaches a register's clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} {
            set iterm [$inst findITerm A]
        }
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# Flops of a chain in serpentine order over horizontal bands, so that each link is short
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
    }
    return $ordered
}

# Remove the cells that drove a net, as far back as they drive nothing else
proc remove_driver {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        $iterm disconnect
        set busy 0
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                set busy 1
            }
        }
        if {$busy} continue
        set inputs {}
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
                lappend inputs [$other getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            set loads 0
            foreach other [$input getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0 && [llength [$input getBTerms]] == 0} {
                remove_driver $input
                odb::dbNet_destroy $input
            }
        }
    }
}

# Whether an instance belongs to one of the synchronizers
proc is_synchronizer {inst patterns} {
    foreach pattern $patterns {
        if {[string match $pattern [$inst getName]]} {
            return 1
        }
    }
    return 0
}

# Whether a clock gate lies between a flop's clock pin and the clock port
proc is_gated {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return 0
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set cell [$driver getInst]
        if {[string match *dlclkp* [[$cell getMaster] getName]]} {
            return 1
        }
        set iterm [$cell findITerm A]
        if {$iterm eq "NULL"} {
            return 0
        }
    }
    return 0
}

# Swap into position 'at' (0 or end) the nearest flop that may end a chain: no synchronizer stage,
# and no register behind a clock gate, whose later clock would break the port skew limit at the
# scan ports
proc settle_chain_end {chain at synchronizers} {
    set last [expr {[llength $chain] - 1}]
    set position [expr {$at eq "end" ? $last : 0}]
    set step [expr {$at eq "end" ? -1 : 1}]
    for {set i $position} {$i >= 0 && $i <= $last} {incr i $step} {
        set inst [lindex $chain $i]
        if {![is_synchronizer $inst $synchronizers] && ![is_gated $inst]} {
            set chain [lreplace $chain $i $i [lindex $chain $position]]
            return [lreplace $chain $position $position $inst]
        }
    }
    error "flow: no flop may end a chain of [llength $chain]"
}

