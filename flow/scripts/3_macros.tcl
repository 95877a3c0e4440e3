# Macro placement

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
read_stage $::env(OUT_DIR)/2_floorplan.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set width [microns [$die xMax]]
set height [microns [$die yMax]]
set left [microns [$core xMin]]
set bottom [microns [$core yMin]]
set right [microns [$core xMax]]
set top [microns [$core yMax]]
set inner_x [expr {$width / 2 - $::env(CORE_MARGIN_X)}]
set channel $::env(MACRO_CHANNEL)
set gap $::env(MACRO_GAP)
set halo $::env(MACRO_HALO)

# Find the macros: four tag words, the timeout shadow and two FIFO halves
set tag_master sky130_sram_2kbyte_1rw1r_32x512_8
set fifo_master sky130_sram_1kbyte_1rw1r_32x256_8
set shadow [macros_of $tag_master $::env(SHADOW_PATTERN)]
set tags {}
foreach inst [macros_of $tag_master] {
    if {$inst ni $shadow} {
        lappend tags $inst
    }
}
set fifos [macros_of $fifo_master]
if {[llength $tags] != 4 || [llength $shadow] != 1 || [llength $fifos] != 2} {
    error "flow: expected 4 tag, 1 shadow and 2 FIFO macros, found [llength $tags], [llength $shadow], [llength $fifos]"
}
lassign $tags t0 t1 t2 t3
lassign $fifos f0 f1
set tag_width [microns [[$t0 getMaster] getWidth]]
set tag_height [microns [[$t0 getMaster] getHeight]]
set fifo_width [microns [[$f0 getMaster] getWidth]]
set fifo_height [microns [[$f0 getMaster] getHeight]]

# T0 and T1 along the top edge of the left leg, ending one channel short of the notch. Mirrored, so that
# the read port faces the logic below and the write port the edge channel.
set top_row_y [expr {[top_edge_fit [expr {$top - $channel}] down] - $tag_height}]
set t1_x [right_edge_fit [expr {$inner_x - $channel - $tag_width}] $tag_width down]
set t0_x [right_edge_fit [expr {$t1_x - $gap - $tag_width}] $tag_width down]
place_macro $t0 $t0_x $top_row_y MX
place_macro $t1 $t1_x $top_row_y MX

# Bottom row from the left: S unrotated in the corner, then F0 and F1 mirrored so that their read ports
# face the FIFO pins along the bottom edge
set bottom_y [expr {[top_edge_fit [expr {$bottom + $channel + $tag_height}] up] - $tag_height}]
set fifo_y [expr {[top_edge_fit [expr {$bottom + $channel + $fifo_height}] up] - $fifo_height}]
set s_x [right_edge_fit [expr {$left + $channel}] $tag_width up]
set f0_x [right_edge_fit [expr {$s_x + $tag_width + $gap}] $fifo_width up]
set f1_x [right_edge_fit [expr {$f0_x + $fifo_width + $gap}] $fifo_width up]
place_macro $shadow $s_x $bottom_y R0
place_macro $f0 $f0_x $fifo_y MX
place_macro $f1 $f1_x $fifo_y MX

# T3 in the bottom-right corner and T2 beside it, under the notch, read ports up toward the intake
set t3_x [right_edge_fit [expr {$right - $channel - $tag_width}] $tag_width down]
set t2_x [right_edge_fit [expr {$t3_x - $gap - $tag_width}] $tag_width down]
place_macro $t2 $t2_x $bottom_y R0
place_macro $t3 $t3_x $bottom_y R0

# The trigger and FIFO pins sit between F1 and T2
set field_left [expr {$f1_x + $fifo_width + $gap / 2}]
set field_right [expr {$t2_x - $gap / 2}]
if {$field_right - $field_left < $::env(PIN_FIELD_MIN)} {
    error "flow: the bottom pin field between F1 and T2 is [expr {$field_right - $field_left}] um wide"
}
set fp [open $::env(OUT_DIR)/pin_field.txt w]
puts $fp "$field_left $field_right"
close $fp

# Keep the placer away from the macro edges, and out of the channels and their mouths
set macros [list $t0 $t1 $shadow $f0 $f1 $t2 $t3]
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [microns [$box xMin]]
    set y0 [microns [$box yMin]]
    set x1 [microns [$box xMax]]
    set y1 [microns [$box yMax]]
    blockage [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}] hard
    if {$y0 - $bottom < $channel + 10} {
        blockage [expr {$x0 - $gap / 2}] $bottom [expr {$x1 + $gap / 2}] [expr {$y0 - $halo}] soft
    }
    if {$top - $y1 < $channel + 10} {
        blockage [expr {$x0 - $gap / 2}] [expr {$y1 + $halo}] [expr {$x1 + $gap / 2}] $top soft
    }
    if {$x0 - $left < $channel + 10} {
        blockage $left [expr {$y0 - $gap / 2}] [expr {$x0 - $halo}] [expr {$y1 + $gap / 2}] soft
    }
    if {$right - $x1 < $channel + 10} {
        blockage [expr {$x1 + $halo}] [expr {$y0 - $gap / 2}] $right [expr {$y1 + $gap / 2}] soft
    }
}
foreach {a b} [list $t0 $t1 $shadow $f0 $f0 $f1 $t2 $t3] {
    set box_a [$a getBBox]
    set box_b [$b getBBox]
    blockage [expr {[microns [$box_a xMax]] + $halo}] [microns [$box_a yMin]] \
        [expr {[microns [$box_b xMin]] - $halo}] [microns [$box_a yMax]] soft
}

# Keep every cell out of the notch
blockage [expr {$width / 2 - $::env(CORE_MARGIN_X)}] [expr {$height / 2 - $::env(CORE_MARGIN_Y)}] $width $height hard

check_macros $macros $channel
write_stage 3_macros
