# Routed ECO: port register clocks, extraction and net tracking

# Extract the routed wires of each corner into its own SPEF and read it back. The cut resistances are
# the kit's, since its technology LEF leaves them out.
proc extract_corners {prefix} {
    set tech [ord::get_db_tech]
    foreach {layer ohms} {licon 0.0 mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        [$tech findLayer $layer] setResistance $ohms
    }
    set rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    foreach {corner rules} {ss_100C_1v60 max ff_n40C_1v95 min} {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef $prefix\_$corner.spef
        read_spef -corner $corner $prefix\_$corner.spef
    }
}

# A signature of a net: its pins with their cells' places, orientations and masters
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[$inst getLocation]:[$inst getOrient]:[[$inst getMaster] getName]"
    }
    return [lsort $pins]
}

# Signatures of every signal net
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set signatures [$net getName] [net_signature $net]
        }
    }
    return $signatures
}

# Nets that are new, or whose signature differs from the one taken before
proc changed_nets {before} {
    set changed {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
            lappend changed $net
        }
    }
    return $changed
}

# Registers with a path from a data input or to an output, with the clock and test control ports
# left out. The scan ports stay in, because sign-off counts the last flop of each chain as a port
# register of scan_out in both modes.
proc port_registers {} {
    set inputs {}
    foreach port [all_inputs] {
        if {[get_full_name $port] ni {core_clk apb_clk scan_en scan_mode}} {
            lappend inputs $port
        }
    }
    set outputs [all_outputs]
    set registers [dict create]
    foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
        set pin [$path_end pin]
        if {![$pin is_top_level_port]} {
            dict set registers [get_full_name [$pin instance]] 1
        }
    }
    foreach port $outputs {
        foreach path_end [find_timing_paths -to $port -path_delay max] {
            set start [get_property $path_end startpoint]
            if {![$start is_top_level_port]} {
                dict set registers [get_full_name [$start instance]] 1
            }
        }
    }
    return $registers
}

# Give port registers their leaf clock back. The skew step of the clock tree stage delays registers
# behind skew_* chains, and a port register that it delays breaks the port skew limit. Chains left
# without loads are removed.
proc unskew_port_registers {} {
    set block [ord::get_db_block]
    set ports [port_registers]
    set moved 0
    foreach edge [$block getInsts] {
        if {![regexp {^skew_(\d+)_0$} [$edge getName] -> chain]} continue

        # Find the chain's leaf net ahead of its first cell
        set first $edge
        while {1} {
            set driver [[[$first findITerm A] getNet] getFirstOutput]
            if {$driver eq "NULL" || ![string match "skew_${chain}_*" [[$driver getInst] getName]]} break
            set first [$driver getInst]
        }
        set leaf [[$first findITerm A] getNet]

        # Move the port registers' clock pins onto it
        set edge_net [[$edge findITerm X] getNet]
        foreach iterm [$edge_net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {![dict exists $ports [string map {\\ ""} [[$iterm getInst] getName]]]} continue
            $iterm disconnect
            $iterm connect $leaf
            incr moved
        }

        # Remove the chain once nothing hangs on it
        if {[llength [$edge_net getITerms]] > 1} continue
        set cells {}
        foreach inst [$block getInsts] {
            if {[string match "skew_${chain}_*" [$inst getName]]} {
                lappend cells $inst
            }
        }
        foreach inst $cells {
            set out_net [[$inst findITerm X] getNet]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $out_net
        }
        puts "flow: skew chain $chain removed"
    }
    puts "flow: $moved port registers given their leaf clock back"
}

# Master of every placed standard cell, by instance name
proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
            dict set masters [$inst getName] [[$inst getMaster] getName]
        }
    }
    return $masters
}

# Set the placement status of the cells that still have the master recorded for them
proc lock_cells {masters status} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus $status
            incr count
        }
    }
    puts "flow: $count unchanged cells set $status"
}
