# Forced trigger ECO on the finished release 1.2 layout

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl
source $::env(FLOW_DIR)/lib/repair.tcl
source $::env(FLOW_DIR)/lib/extract.tcl
source $::env(FLOW_DIR)/lib/eco.tcl
source $::env(FLOW_DIR)/lib/report.tcl
set ::clock_tree_built 1
set start_dir $::env(START_DIR)
set out_dir $::env(OUT_DIR)
set started [clock seconds]

read_stage $start_dir/13_finish.odb
set_thread_count $::env(ROUTE_THREADS)
pad_cells
set block [ord::get_db_block]

# Take out the fill. It is put back at the end, and its cells are named by row and site, so every
# gap that no new cell uses gets the same fill cells again.
set fill_before [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] FILLER_*]]
remove_fillers
puts "eco: $fill_before fill cells removed"

# Read the parasitics that the base flow extracted from the same wires
foreach corner {ss_100C_1v60 ff_n40C_1v95} {
    read_spef -corner $corner $start_dir/12_eco_size_$corner.spef
}
report_stage force_trigger_start

set before [net_signatures]
set kept [cell_masters]
set old_cells [get_cells *]
set old_nets [get_nets *]
global_route -start_incremental

# Registers by their RTL names, which synthesis keeps up to the cell type suffix. The database
# escapes the brackets of the names.
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set suffix [string first "\$_" $name]
    if {$suffix > 0} {
        dict set registers [string range $name 0 [expr {$suffix - 1}]] $inst
    }
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "eco: no register $name"
    }
    return [dict get $registers $name]
}

proc register_output {name} {
    return [[[register $name] findITerm Q] getNet]
}

proc named_net {name} {
    set net [[ord::get_db_block] findNet [string map {\[ \\[ \] \\]} $name]]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    return $net
}

# Centre of a list of pins, in database units
proc pin_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# A net and every net behind a chain of its buffers. Delay cells of hold repair are not followed.
proc buffer_copies {net} {
    set copies {}
    set queue [list $net]
    while {[llength $queue]} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lappend copies $current
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match sky130_fd_sc_hd__*buf_* [[$inst getMaster] getName]]} continue
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend queue $output
            }
        }
    }
    return $copies
}

# The copy of a signal whose driver is nearest a point
proc nearest_copy {net point} {
    lassign $point x y
    set best $net
    set best_distance 1e18
    foreach copy [buffer_copies $net] {
        set driver [$copy getFirstOutput]
        if {$driver eq "NULL"} continue
        lassign [pin_centre [list $driver]] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
    }
    return $best
}

# A new net that carries an old signal to new loads: a buffer beside the driver of the signal's
# copy nearest the point, one for each copy. The old net so gains one short stub, and the new
# loads hang on a net of their own, which the repair below may buffer while the old nets are held.
set branches [dict create]
proc branch {net point} {
    global branches
    set copy [nearest_copy $net $point]
    set name [$copy getName]
    if {![dict exists $branches $name]} {
        set block [ord::get_db_block]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] \
            force_trigger_branch_[dict size $branches]]
        $buffer setLocation {*}[pin_centre [list [$copy getFirstOutput]]]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $copy
        set output [odb::dbNet_create $block [$buffer getName]_out]
        [$buffer findITerm X] connect $output
        dict set branches $name $output
    }
    return [dict get $branches $name]
}

# A new cell at a point, with its output on a new net named after it. The inputs are given as
# pin and net pairs. An old net is taken through its branch, a net of the patch directly.
proc add_cell {master name point output inputs} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $name]
    lassign $point x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin net} $inputs {
        if {[string match force_trigger_* [$net getName]]} {
            [$inst findITerm $pin] connect $net
        } else {
            [$inst findITerm $pin] connect [branch $net $point]
        }
    }
    set net [odb::dbNet_create $block ${name}_out]
    [$inst findITerm $output] connect $net
    return $net
}

# A new cell in front of a load pin: the load's old net feeds the given input, and the cell
# drives the load alone
proc insert_before {load master name input output inputs} {
    set point [pin_centre [list $load]]
    set old [$load getNet]
    $load disconnect
    set net [add_cell $master $name $point $output [list {*}$inputs]]
    set inst [[ord::get_db_block] findInst $name]
    [$inst findITerm $input] connect $old
    $load connect $net
    return $inst
}

# Sources on the register bus and the core reset
set offset {}
foreach bit {0 1 2 3 4 5} {
    lappend offset [register_output "u_config_registers.reg_offset\[$bit\]"]
}
set reg_write [register_output u_config_registers.reg_write]
set global_select [register_output u_config_registers.global_select]
set wdata {}
foreach bit {0 1 2 3} {
    lappend wdata [register_output "u_config_registers.reg_wdata\[$bit\]"]
}
set reset [named_net core_reset]
set bus_point [pin_centre [lmap bit {0 1 2 3 4 5} {[register "u_config_registers.reg_offset\[$bit\]"] findITerm Q}]]

# Decode a global write to FORCE_TRIGGER, offset 0x11. The trig_out registers take it outside
# the core reset only, since their old D nets hold their synchronous reset.
set offset_zeros [add_cell nor4_1 force_trigger_offset_zeros $bus_point Y [list \
    A [lindex $offset 1] B [lindex $offset 2] C [lindex $offset 3] D [lindex $offset 5]]]
set offset_ones [add_cell and4_1 force_trigger_offset_ones $bus_point X [list \
    A [lindex $offset 0] B [lindex $offset 4] C $reg_write D $global_select]]
set force_write [add_cell and2_1 force_trigger_write $bus_point X [list A $offset_zeros B $offset_ones]]
set force_output [add_cell and3b_1 force_trigger_write_outside_reset $bus_point X [list \
    A_N $reset B $offset_zeros C $offset_ones]]

# Load each trig_out register with its old input or the forced bit
set trigger_next {}
for {set n 0} {$n < 4} {incr n} {
    set trigger [register "g_prescaler\[$n\].u_prescaler.trig_out"]
    insert_before [$trigger findITerm D] a21o_1 force_trigger_output_$n B1 X [list \
        A1 $force_output A2 [lindex $wdata $n]]
    lappend trigger_next [named_net "g_prescaler\[$n\].u_prescaler.trig_next"]
}

# Add the forced bits to the record's trigger mask, pins 31:28 of the high FIFO macro
set low_macro [$block findInst u_summary_fifo.u_low_half.u_macro]
set high_macro [$block findInst u_summary_fifo.u_high_half.u_macro]
for {set n 0} {$n < 4} {incr n} {
    set pin [$high_macro findITerm "din0\[[expr {28 + $n}]\]"]
    insert_before $pin a21o_1 force_trigger_mask_$n B1 X [list A1 $force_write A2 [lindex $wdata $n]]
}

# Clear record bits 59:0 unless a sequenced pulse is in the cycle
set record_pins {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend record_pins [$low_macro findITerm "din0\[$bit\]"]
}
for {set bit 0} {$bit < 28} {incr bit} {
    lappend record_pins [$high_macro findITerm "din0\[$bit\]"]
}
set sequenced [add_cell or4_1 force_trigger_sequenced [pin_centre $record_pins] X [list \
    A [lindex $trigger_next 0] B [lindex $trigger_next 1] C [lindex $trigger_next 2] D [lindex $trigger_next 3]]]
set bit 0
foreach pin $record_pins {
    insert_before $pin and2_1 force_trigger_record_$bit A X [list B $sequenced]
    incr bit
}

# Add a forced write to the FIFO's push request. Synthesis merged the request into the write
# pointer's logic as well as into the push net, so the request is changed at the one gate that
# reads all four trig_next copies, and every user of the request follows.
set copies [dict create]
foreach net $trigger_next {
    foreach copy [buffer_copies $net] {
        dict set copies [$copy getName] [$net getName]
    }
}
set request_gates {}
foreach inst [$block getInsts] {
    if {[string match force_trigger_* [$inst getName]]} continue
    set sources {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL" && [dict exists $copies [$net getName]]} {
            lappend sources [dict get $copies [$net getName]]
        }
    }
    if {[llength [lsort -unique $sources]] == 4} {
        lappend request_gates $inst
    }
}
if {[llength $request_gates] != 1} {
    error "eco: [llength $request_gates] gates read all four trig_next copies, one expected"
}
set request_gate [lindex $request_gates 0]
set request_master [[$request_gate getMaster] getName]
if {![string match sky130_fd_sc_hd__nor4_* $request_master]} {
    error "eco: the push request gate [$request_gate getName] is a $request_master, a nor4 expected"
}
puts "eco: push request from [$request_gate getName] ($request_master)"

set request_output [$request_gate findITerm Y]
set request_point [pin_centre [list $request_output]]
set written [add_cell or4_1 force_trigger_written $request_point X [list \
    A [lindex $wdata 0] B [lindex $wdata 1] C [lindex $wdata 2] D [lindex $wdata 3]]]
set force_any [add_cell and2_1 force_trigger_any $request_point X [list A $force_write B $written]]

# The gate gives the request inverted, so the new request is low only when neither source asks
set request_net [$request_output getNet]
set sequenced_request [odb::dbNet_create $block force_trigger_sequenced_request]
$request_output disconnect
$request_output connect $sequenced_request
set request_cell [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__and2b_1] force_trigger_request]
$request_cell setLocation {*}$request_point
$request_cell setPlacementStatus PLACED
[$request_cell findITerm A_N] connect $force_any
[$request_cell findITerm B] connect $sequenced_request
[$request_cell findITerm X] connect $request_net

# Read the revision as 0x02: bit 0 cleared and bit 1 set when offset 0 is selected outside reset
set identification [add_cell nor4_1 force_trigger_identification_low $bus_point Y [list \
    A [lindex $offset 0] B [lindex $offset 1] C [lindex $offset 2] D [lindex $offset 3]]]
set identification_high [add_cell nor2_1 force_trigger_identification_high $bus_point Y [list \
    A [lindex $offset 4] B [lindex $offset 5]]]
set identification_read [add_cell and4b_1 force_trigger_identification $bus_point X [list \
    A_N $reset B $identification C $identification_high D $global_select]]
insert_before [[register "u_config_registers.global_rdata\[0\]"] findITerm D] and2b_1 force_trigger_revision_0 B X \
    [list A_N $identification_read]
insert_before [[register "u_config_registers.global_rdata\[1\]"] findITerm D] or2_1 force_trigger_revision_1 A X \
    [list B $identification_read]

# Load the APB holding registers at every transfer start. Synthesis made their enable a nand2 of
# the accept term and a nor3 of apb_reset and the two synchronizer outputs, which the request
# flop also reads. The nand2 gets a nor2 of the two synchronizer outputs in place of the nor3.
# Buffers and hold delay cells between the gates are passed.
proc driver_behind_buffers {net} {
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "eco: net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^sky130_fd_sc_hd__(.*buf_|dlygate|dlymetal)} $master]} {
            return $inst
        }
        set net [[$inst findITerm A] getNet]
    }
}

set holding [list u_apb_bridge.hold_write]
foreach bit {0 1 2 3 4 5 6 7 8 9} {
    lappend holding "u_apb_bridge.hold_address\[$bit\]"
}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend holding "u_apb_bridge.hold_wdata\[$bit\]"
}
set enable_gates {}
foreach name $holding {
    set mux [driver_behind_buffers [[[register $name] findITerm D] getNet]]
    if {![string match sky130_fd_sc_hd__mux2_* [[$mux getMaster] getName]]} {
        error "eco: $name is loaded through a [[$mux getMaster] getName], a mux2 expected"
    }
    lappend enable_gates [[driver_behind_buffers [[$mux findITerm S] getNet]] getName]
}
set enable_gates [lsort -unique $enable_gates]
if {[llength $enable_gates] != 1} {
    error "eco: the [llength $holding] holding registers have [llength $enable_gates] enable gates, one expected"
}
set enable_gate [$block findInst [lindex $enable_gates 0]]
if {![string match sky130_fd_sc_hd__nand2_* [[$enable_gate getMaster] getName]]} {
    error "eco: the holding enable gate [$enable_gate getName] is a [[$enable_gate getMaster] getName], a nand2 expected"
}

# Find the nand2 input that the reset reaches and the two synchronizer outputs beside it
set reset_copies [lmap net [buffer_copies [named_net apb_reset]] {$net getName}]
set reset_pin {}
foreach pin {A B} {
    set gate [driver_behind_buffers [[$enable_gate findITerm $pin] getNet]]
    if {![string match sky130_fd_sc_hd__nor3_* [[$gate getMaster] getName]]} continue
    set others {}
    set reset_inputs 0
    foreach input {A B C} {
        set net [[$gate findITerm $input] getNet]
        if {[lsearch -exact $reset_copies [$net getName]] >= 0} {
            incr reset_inputs
        } else {
            lappend others $net
        }
    }
    if {$reset_inputs == 1} {
        set reset_pin $pin
        set synchronized $others
    }
}
if {$reset_pin eq ""} {
    error "eco: no input of [$enable_gate getName] comes from a nor3 that reads apb_reset"
}
puts "eco: holding enable [$enable_gate getName] pin $reset_pin reads the reset through a nor3"

set enable_iterm [$enable_gate findITerm $reset_pin]
set synchronized_idle [add_cell nor2_1 force_trigger_holding_idle [pin_centre [list $enable_iterm]] Y [list \
    A [lindex $synchronized 0] B [lindex $synchronized 1]]]
$enable_iterm disconnect
$enable_iterm connect $synchronized_idle

set added [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] force_trigger_*]]
puts "eco: $added cells added by the patch"

# Repair slew, capacitance and timing on the new nets alone, on placement estimates, with every
# cell and net of the release 1.2 layout held
set_dont_touch $old_cells
set_dont_touch $old_nets
estimate_parasitics -placement
repair_design -verbose -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_CAP_MARGIN)
repair_timing -verbose -setup -setup_margin 0.1 -skip_buffer_removal -max_passes $::env(REPAIR_PASSES)
repair_timing -verbose -hold -hold_margin 0.1 -setup_margin 0.1
unset_dont_touch $old_cells
unset_dont_touch $old_nets

# Legalize only the new cells and route the changed nets, with antenna repair. The database is
# written before the extraction, which rewrites the wires and drops the router's patches.
set changed [route_changed_nets $before $kept force_trigger_routed]
write_db $out_dir/force_trigger_routed.odb
extract_corners $out_dir/force_trigger_routed
report_stage force_trigger_routed
puts "eco: $changed nets changed and routed in [expr {[clock seconds] - $started}] s"
