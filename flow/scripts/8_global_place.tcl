# Global placement and scan stitching

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl
read_stage $::env(OUT_DIR)/7_scan.odb

# Give every constant its own tie cell
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout -separation 5 sky130_fd_sc_hd__conb_1/LO
global_connect

# Set the FIFO's read control registers beside their pins, in the pin field above fifo_rd_en, and hold
# them there through global placement so that the logic between follows. Placed freely, the read
# pointers sat above F1, halfway between the two macros' read address pins, and fifo_rd_en reached
# them over about 1 mm of buffered wire. Detailed placement legalizes them afterwards.
set block [ord::get_db_block]
set fp [open $::env(OUT_DIR)/pin_field.txt]
lassign [read $fp] field_left field_right
close $fp
set held {}
foreach inst [$block getInsts] {
    foreach pattern $::env(FIFO_READ_CELLS) {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend held $inst
            break
        }
    }
}
if {[llength $held] == 0} {
    error "flow: no cell matches FIFO_READ_CELLS"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set column_width [dbu $::env(FIFO_READ_COLUMN)]
set x0 [dbu $field_left]
set y0 [expr {[[$block getCoreArea] yMin] + [dbu $::env(FIFO_READ_Y)]}]
set rows [expr {int(ceil([llength $held] / 2.0))}]
for {set k 0} {$k < [llength $held]} {incr k} {
    set inst [lindex $held $k]
    $inst setLocation [expr {$x0 + ($k / $rows) * $column_width}] [expr {$y0 + ($k % $rows) * $row_height}]
    $inst setPlacementStatus FIRM
}
puts "flow: [llength $held] FIFO read registers held at [format %.1f $field_left] um, [format %.1f [microns $y0]] um"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -density $::env(PLACE_DENSITY) -pad_left $::env(CELL_PAD) -pad_right $::env(CELL_PAD)
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Synchronizer stages, which must not end a chain
set synchronizers {}
set fp [open $::env(OUT_DIR)/synth_modules.txt]
foreach line [split [read $fp] "\n"] {
    if {[regexp "^\\s*(sync_2ff|reset_sync)\\\$$::env(TOP)\\.(\\S+)" $line -> kind path]} {
        lappend synchronizers "$path.*"
    }
}
close $fp

# Sort the scan flops by clock domain: chain 0 is apb_clk, chains 1 to 7 share core_clk
set domains {apb_clk {} core_clk {}}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdfxtp_* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {![dict exists $domains $root]} {
        error "flow: [$inst getName] is clocked from '$root'"
    }
    dict lappend domains $root $inst
}
set band [dbu $::env(SCAN_BAND)]
set chains [list [serpentine [dict get $domains apb_clk] $band]]
set core_flops [serpentine [dict get $domains core_clk] $band]
set core_chains $::env(SCAN_CORE_CHAINS)
set length [expr {int(ceil(double([llength $core_flops]) / $core_chains))}]
for {set k 0} {$k < $core_chains} {incr k} {
    lappend chains [lrange $core_flops [expr {$k * $length}] [expr {($k + 1) * $length - 1}]]
}

# Stitch each chain from scan_in to scan_out
set fp [open $::env(OUT_DIR)/scan_chains.txt w]
set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
for {set k 0} {$k < [llength $chains]} {incr k} {
    set chain [lindex $chains $k]

    # Keep synchronizer stages and gated registers off both ends of the chain
    set chain [settle_chain_end $chain 0 $synchronizers]
    set chain [settle_chain_end $chain end $synchronizers]

    set previous [[$block findBTerm "scan_in\[$k\]"] getNet]
    foreach inst $chain {
        set scd [$inst findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [[$inst findITerm Q] getNet]
        puts $fp "$k [$inst getName]"
    }
    set out_net [[$block findBTerm "scan_out\[$k\]"] getNet]
    remove_driver $out_net
    set out_buffer [odb::dbInst_create $block $buffer "scan_out_${k}_buffer"]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm X] connect $out_net
    $out_buffer setLocation {*}[[lindex $chain end] getLocation]
    $out_buffer setPlacementStatus PLACED
    puts "flow: scan chain $k holds [llength $chain] flops"
}
close $fp
global_connect

# Every endpoint is constrained once the chains reach their ports
check_constraints

write_stage 8_global_place
