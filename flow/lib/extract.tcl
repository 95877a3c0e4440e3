# Extraction and net tracking for the routed ECO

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
