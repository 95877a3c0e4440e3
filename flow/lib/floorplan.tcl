# Floorplan

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc microns {units} {
    return [expr {double($units) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# The L: bounding box W = 2H with its top-right quarter notched out. Returns {die core notch}, each as
# x y pairs in microns, the notch corner being the inner corner of the core.
proc l_outline {height margin_x margin_y} {
    set width [expr {2.0 * $height}]
    set half_x [expr {$width / 2}]
    set half_y [expr {$height / 2}]
    set die [list 0 0 $width 0 $width $half_y $half_x $half_y $half_x $height 0 $height]
    set inner_x [expr {$half_x - $margin_x}]
    set inner_y [expr {$half_y - $margin_y}]
    set core [list $margin_x $margin_y [expr {$width - $margin_x}] $margin_y [expr {$width - $margin_x}] $inner_y \
        $inner_x $inner_y $inner_x [expr {$height - $margin_y}] $margin_x [expr {$height - $margin_y}]]
    return [list $die $core [list $inner_x $inner_y]]
}

# Core area of the L in square microns
proc l_core_area {height margin_x margin_y} {
    set width [expr {2.0 * $height}]
    return [expr {($width - 2 * $margin_x) * ($height - 2 * $margin_y) - ($width / 2) * ($height / 2)}]
}

# Height of the L at which cells, taps and macros fill the core to the utilization. Tap area follows
# the rows, so iterate a few times.
proc l_height {cell_area macro_area utilization margin_x margin_y tap_area tap_pitch row_height step} {
    set height 1000.0
    for {set i 0} {$i < 20} {incr i} {
        set core [l_core_area $height $margin_x $margin_y]
        set taps [expr {($core - $macro_area) / $row_height / $tap_pitch * $tap_area}]
        set needed [expr {($cell_area + $macro_area + $taps) / $utilization}]
        set height [expr {$height * sqrt($needed / $core)}]
    }
    return [expr {ceil($height / $step) * $step}]
}

# Place a macro with its lower-left corner at x y, fixed
proc place_macro {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "flow: macro %-50s %-4s at %9.3f %9.3f to %9.3f %9.3f" [$inst getName] $orient \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Put a macro's top edge 0.2 um above a line of the global router's 6.9 um grid, rounding down or up.
# The router blocks the vertical tracks of every grid cell that the macro's obstruction reaches into, and
# the SRAM obstructions end 0.62 um inside the macro. With the edge a little above a line, the cell row
# above the macro stays free, and each top pin, whose centre lies below the line, gets its own track out.
# An edge 0.8 or 1.27 um above a line left 60 to 72 such cells overflowed.
proc top_edge_fit {top direction} {
    set grid 6.9
    set offset 0.2
    if {$direction eq "down"} {
        return [expr {floor(($top - $offset) / $grid) * $grid + $offset}]
    }
    return [expr {ceil(($top - $offset) / $grid) * $grid + $offset}]
}

# Put a macro's right edge on a line of the same grid, for its east pins, rounding its left edge x down or up
proc right_edge_fit {x width direction} {
    set grid 6.9
    if {$direction eq "down"} {
        return [expr {floor(($x + $width) / $grid + 1e-9) * $grid - $width}]
    }
    return [expr {ceil(($x + $width) / $grid - 1e-9) * $grid - $width}]
}

# Blockage over a rectangle in microns; soft ones keep out only the global placer
proc blockage {x0 y0 x1 y1 kind} {
    set block [ord::get_db_block]
    set box [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    if {$kind eq "soft"} {
        $box setSoft
    }
    return $box
}

# Macro instances by master name, sorted by instance name
proc macros_of {master_name {pattern *}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    set sorted {}
    foreach pair [lsort -index 0 -dictionary $found] {
        lappend sorted [lindex $pair 1]
    }
    return $sorted
}

# Place the inverter that drives each slew-limited SRAM pin right outside the macro at that pin, on a
# free site of the nearest row, and fix it there.
proc place_pin_drivers {macro pin_pattern gap} {
    set block [ord::get_db_block]
    set macro_box [$macro getBBox]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set placed 0
    foreach iterm [$macro getITerms] {
        if {![string match $pin_pattern [[$iterm getMTerm] getName]]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq "sky130_fd_sc_hd__clkinv_8"} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            error "flow: [$macro getName]/[[$iterm getMTerm] getName] has no clkinv_8 driver"
        }
        set pin_box [$iterm getBBox]
        set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set width [[$driver getMaster] getWidth]
        set gap_units [dbu $gap]

        # Pick the side of the macro that holds the pin
        set edge [dbu 1.5]
        if {[$pin_box yMin] <= [$macro_box yMin] + $edge} {
            set x [expr {$px - $width / 2}]
            set y [expr {[$macro_box yMin] - $gap_units - $row_height}]
            set rounding floor
            set row_steps {0 -1 -2 -3}
            set step_x 1
        } elseif {[$pin_box yMax] >= [$macro_box yMax] - $edge} {
            set x [expr {$px - $width / 2}]
            set y [expr {[$macro_box yMax] + $gap_units}]
            set rounding ceil
            set row_steps {0 1 2 3}
            set step_x 1
        } elseif {[$pin_box xMin] <= [$macro_box xMin] + $edge} {
            set x [expr {[$macro_box xMin] - $gap_units - $width}]
            set y [expr {$py - $row_height / 2}]
            set rounding round
            set row_steps {0 1 -1 2 -2 3 -3}
            set step_x -1
        } else {
            set x [expr {[$macro_box xMax] + $gap_units}]
            set y [expr {$py - $row_height / 2}]
            set rounding round
            set row_steps {0 1 -1 2 -2 3 -3}
            set step_x 1
        }
        lassign [free_site $x $y $width $step_x $row_steps $site_width $row_height $rounding] x y orient
        $driver setOrient $orient
        $driver setLocation $x $y
        $driver setPlacementStatus FIRM
        incr placed
    }
    return $placed
}

# Nearest free site to x y for a cell of the width, searched along the row away from the macro and then
# in the rows beside it. Sites taken by earlier calls are remembered.
proc free_site {x y width step_x row_steps site_width row_height rounding} {
    global taken_sites
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set origin_x [$core xMin]
    set origin_y [$core yMin]
    set sites [expr {int(ceil(double($width) / $site_width))}]
    set exact [expr {double($y - $origin_y) / $row_height}]
    switch $rounding {
        floor { set row [expr {int(floor($exact))}] }
        ceil { set row [expr {int(ceil($exact))}] }
        default { set row [expr {int(round($exact))}] }
    }
    set column [expr {int($step_x > 0 ? ceil(double($x - $origin_x) / $site_width) : floor(double($x - $origin_x) / $site_width))}]
    foreach row_step $row_steps {
        set r [expr {$row + $row_step}]
        for {set shift 0} {$shift < 200} {incr shift} {
            set c [expr {$column + $step_x * $shift}]
            set free 1
            for {set s 0} {$s < $sites} {incr s} {
                if {[info exists taken_sites($r,[expr {$c + $s}])]} {
                    set free 0
                    break
                }
            }
            if {$free} {
                for {set s 0} {$s < $sites} {incr s} {
                    set taken_sites($r,[expr {$c + $s}]) 1
                }
                set y [expr {$origin_y + $r * $row_height}]
                return [list [expr {$origin_x + $c * $site_width}] $y [row_orient $y]]
            }
        }
    }
    error "flow: no free site near [microns $x] [microns $y]"
}

# Mark the sites of every placed standard cell as taken, before free_site looks for room
proc take_placed_sites {} {
    global taken_sites
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
        set box [$inst getBBox]
        set row [expr {([$box yMin] - [$core yMin]) / $row_height}]
        for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
            set taken_sites($row,[expr {($x - [$core xMin]) / $site_width}]) 1
        }
    }
}

# Orientation of the row at y
proc row_orient {y} {
    foreach row [[ord::get_db_block] getRows] {
        if {[[$row getBBox] yMin] == $y} {
            return [$row getOrient]
        }
    }
    error "flow: no row at [microns $y]"
}

# Place pins evenly along an edge segment from x0 y0 to x1 y1, in list order, on the layer's tracks.
# The pin reaches into the die from the edge, on the side given by inward (left, right, up, down).
proc place_edge_pins {names layer x0 y0 x1 y1 inward} {
    set count [llength $names]
    if {$count == 0} return
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [microns [expr {2 * [$tech_layer getWidth]}]]
    set length 1.0
    set tracks [[ord::get_db_block] findTrackGrid $tech_layer]
    set index 0
    foreach name $names {
        set fraction [expr {($index + 0.5) / $count}]
        set x [expr {$x0 + ($x1 - $x0) * $fraction}]
        set y [expr {$y0 + ($y1 - $y0) * $fraction}]

        # Centre the pin on a track, which also keeps its shape on the manufacturing grid
        if {$inward in {left right}} {
            lassign [$tracks getGridPatternY 0] origin lines step
            set y [microns [expr {$origin + round(([dbu $y] - $origin) / double($step)) * $step}]]
        } else {
            lassign [$tracks getGridPatternX 0] origin lines step
            set x [microns [expr {$origin + round(([dbu $x] - $origin) / double($step)) * $step}]]
        }
        switch $inward {
            left  { set x [expr {$x - $length / 2}]; set size [list $length $width] }
            right { set x [expr {$x + $length / 2}]; set size [list $length $width] }
            down  { set y [expr {$y - $length / 2}]; set size [list $width $length] }
            up    { set y [expr {$y + $length / 2}]; set size [list $width $length] }
        }
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -placed_status
        incr index
    }
}

# Expand bus ranges such as hdr_data[31:0] into bit names, in the written order
proc expand_bus {entry} {
    if {[regexp {^(\S+)\[(\d+):(\d+)\]$} $entry -> name from to]} {
        set bits {}
        set step [expr {$from > $to ? -1 : 1}]
        for {set i $from} {$i != $to + $step} {incr i $step} {
            lappend bits "$name\[$i\]"
        }
        return $bits
    }
    return [list $entry]
}

# Keep repair off the wires from the fixed SRAM pin drivers to their pins. The drivers themselves stay
# open to repair, which would otherwise fail to buffer their inputs, and restore_pin_drivers undoes any
# resizing.
proc hold_pin_drivers {} {
    global pin_drivers
    set pin_drivers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__clkinv_8" && [$inst getPlacementStatus] eq "FIRM"} {
            lappend pin_drivers [$inst getName]
            set_dont_touch [[[$inst findITerm Y] getNet] getName]
        }
    }
    puts "flow: [llength $pin_drivers] SRAM pin drivers held"
}

proc restore_pin_drivers {} {
    global pin_drivers
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_8]
    set restored 0
    foreach name $pin_drivers {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} {
            error "flow: SRAM pin driver $name was removed"
        }
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__clkinv_8"} {
            $inst swapMaster $master
            incr restored
        }
    }
    puts "flow: $restored SRAM pin drivers restored to clkinv_8"
}
