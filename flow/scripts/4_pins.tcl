# Pin placement

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl
read_stage $::env(OUT_DIR)/3_macros.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set keepout $::env(PIN_CORNER_KEEPOUT)
set channel $::env(MACRO_CHANNEL)

# Macro rows, which bound the pin spans
set top_row_bottom $height
set bottom_row_top 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[microns [$box yMin]] > $height / 2} {
        set top_row_bottom [expr {min($top_row_bottom, [microns [$box yMin]])}]
    } elseif {[microns [$box xMin]] < $width / 2} {
        set bottom_row_top [expr {max($bottom_row_top, [microns [$box yMax]])}]
    }
}

# Header pins on the two notch edges, in the front end's order
set edges {vertical {} horizontal {}}
set fp [open $::env(HEADER_PIN_ORDER)]
foreach line [split [read $fp] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[lindex $line 0] eq "edge"} {
        set edge [lindex $line 1]
        continue
    }
    dict lappend edges $edge {*}[expand_bus [lindex $line 0]]
}
close $fp
set half_x [expr {$width / 2}]
set half_y [expr {$height / 2}]
place_edge_pins [dict get $edges vertical] met3 $half_x [expr {$top_row_bottom - $channel}] \
    $half_x [expr {$half_y + $keepout}] left
place_edge_pins [dict get $edges horizontal] met2 [expr {$half_x + $keepout}] $half_y \
    [expr {$width - $keepout}] $half_y down

# Trigger and FIFO read pins in the bottom field between F1 and T2
set fp [open $::env(OUT_DIR)/pin_field.txt]
lassign [read $fp] field_left field_right
close $fp
set bottom_pins [concat [expand_bus {trig_out[3:0]}] fifo_rd_en fifo_empty [expand_bus {fifo_rd_data[63:0]}]]
place_edge_pins $bottom_pins met2 $field_left 0 $field_right 0 up

# APB and scan on the left edge, above the timeout shadow
set left_pins [concat apb_clk apb_rst_n apb_psel apb_penable apb_pwrite [expand_bus {apb_paddr[11:0]}] \
    [expand_bus {apb_pwdata[31:0]}] [expand_bus {apb_prdata[31:0]}] apb_pready apb_pslverr \
    scan_en scan_mode [expand_bus {scan_in[7:0]}] [expand_bus {scan_out[7:0]}]]
place_edge_pins $left_pins met3 0 [expr {$bottom_row_top + $channel}] 0 [expr {$height - $keepout}] right

# Every port must have a place
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "flow: ports without a pin: $unplaced"
}

write_stage 4_pins
