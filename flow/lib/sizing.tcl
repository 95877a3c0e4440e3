# Driver sizing on extracted wires

# Cells that drive a pin over its slew or capacitance limit at a loaded corner, from a check report
# written to the file named
proc overloaded_drivers {report} {
    report_check_types -max_slew -max_capacitance -violators > $report
    set fp [open $report]
    set lines [split [read $fp] "\n"]
    close $fp

    set drivers [dict create]
    foreach line $lines {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+-?[0-9.]+\s+\(VIOLATED\)$} [string trim $line] -> name]} {
            error "flow: unparsed line in $report: $line"
        }
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports $name]
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
        }
    }
    return [dict keys $drivers]
}

# Give a cell the next drive strength of its function that the approved list holds, 12 and 16 aside.
# Returns 1 when the cell was resized.
proc size_up_cell {name} {
    set cell [get_cells $name]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_(\d+)$} $master -> function drive]} {
        return 0
    }
    foreach size {1 2 3 4 6 8} {
        if {$size <= $drive} continue
        set lib_cell [get_lib_cells -quiet */${function}_$size]
        if {$lib_cell ne ""} {
            replace_cell $cell [lindex $lib_cell 0]
            puts "flow: $name sized from $master to ${function}_$size"
            return 1
        }
    }
    return 0
}

# Put a buffer of the given master at the output of a cell, driving every load of that output, for a
# cell that has no larger drive. The buffer is placed on the cell and needs legalizing.
proc buffer_cell_output {name master} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set load_net [$output getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] "size_buffer_[$inst getId]"]
    set drive_net [odb::dbNet_create $block "size_buffer_[$inst getId]_in"]
    $output disconnect
    $output connect $drive_net
    [$buffer findITerm A] connect $drive_net
    [$buffer findITerm X] connect $load_net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
    puts "flow: $name ([[$inst getMaster] getName]) has no larger drive, [$buffer getName] ($master) put at its output"
}

# Size up the drivers of overloaded pins, in rounds, until none is left or none can grow. A driver
# at its largest drive gets a buffer at its output, and that buffer is only sized. Returns the number
# of cells resized or added.
proc size_up_overloaded_drivers {rounds report buffer_master} {
    set total 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set drivers [overloaded_drivers $report]
        puts "flow: sizing round $round: [llength $drivers] cells drive overloaded pins"
        set sized 0
        foreach name $drivers {
            if {[size_up_cell $name]} {
                incr sized
            } elseif {![string match size_buffer_* $name]} {
                buffer_cell_output $name $buffer_master
                incr sized
            } else {
                puts "flow: $name is at its largest drive"
            }
        }
        incr total $sized
        if {$sized == 0} break
    }
    return $total
}

# Split the net of a driver at its largest drive with a buffer halfway between the driver and the
# centre of its loads, which then drives them all
proc buffer_along_wire {name master} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set net ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    set x 0.0
    set y 0.0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr loads
        }
    }
    set box [$inst getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {(($x / $loads) + ([$box xMin] + [$box xMax]) / 2.0) / 2.0 / $dbu}]
    set y [expr {(($y / $loads) + ([$box yMin] + [$box yMax]) / 2.0) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $master -net [$net getName] -location [list $x $y] -buffer_name wire_split_[$inst getId]
    puts "flow: $name is at its largest drive, wire_split_[$inst getId] put halfway to its $loads loads at ([format %.1f $x], [format %.1f $y])"
}

# Size up drivers on the extracted wires, route the changes and extract again, until no pin is over
# its limit or a pass changes nothing. Routing can itself leave a pin over, on a new net or through
# the antenna diodes that it adds, so each pass is judged on the wires of the one before. A pin that
# is over while its driver is at its largest drive gets a buffer halfway along its wire.
# The database and the extraction are written as STAGE. Returns the number of nets changed.
proc size_until_clean {stage passes report buffer_master} {
    set total 0
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set before [net_signatures]
        set kept [cell_masters]
        global_route -start_incremental
        set sized [size_up_overloaded_drivers 4 $report $buffer_master]
        set left [overloaded_drivers $report]
        puts "flow: sizing pass $pass: $sized cells sized up or added, [llength $left] drivers still overloaded"
        foreach name $left {
            buffer_along_wire $name $buffer_master
        }
        set changed [route_changed_nets $before $kept $stage]
        if {$changed == 0} {
            break
        }
        incr total $changed

        # Save before extracting, since extraction drops the router's patches
        write_db $::env(OUT_DIR)/$stage.odb
        extract_corners $::env(OUT_DIR)/$stage
    }
    return $total
}
