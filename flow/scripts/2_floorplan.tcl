# Floorplan

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl
source $::env(FLOW_DIR)/lib/checks.tcl

read_layouts
read_verilog $::env(OUT_DIR)/1_synth.v
link_design $::env(TOP)
read_sdc $::env(SDC_FILE)
check_constraints

# Sum the areas that fill the core: cells with every dfxtp already swapped to sdfxtp, and macros
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set flop_growth [expr {[[[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_1] getArea] - [[[ord::get_db] findMaster sky130_fd_sc_hd__dfxtp_1] getArea]}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[string match sky130_fd_sc_hd__dfxtp_* [$master getName]]} {
            set cell_area [expr {$cell_area + $flop_growth / 1e6}]
        }
    }
}

# Size the L for the utilization, unless the outline is fixed
set margin_x $::env(CORE_MARGIN_X)
set margin_y $::env(CORE_MARGIN_Y)
set tap [[ord::get_db] findMaster $::env(TAP_CELL)]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / 1e6}]
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set sized [l_height $cell_area $macro_area $utilization $margin_x $margin_y $tap_area $::env(TAP_PITCH) 2.72 5.44]
if {$::env(DIE_HEIGHT) ne ""} {
    set height $::env(DIE_HEIGHT)
} else {
    set height $sized
}
lassign [l_outline $height $margin_x $margin_y] die core
puts [format "flow: cells %.0f um2, macros %.0f um2, L height for %.0f%% %.2f um, used %.2f um" \
    $cell_area $macro_area $::env(CORE_UTILIZATION) $sized $height]

# Polygon die and core
initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
puts [format "flow: L core area %.0f um2" [l_core_area $height $margin_x $margin_y]]

# Routing tracks
make_tracks li1 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.17 -y_pitch 0.34
make_tracks met1 -x_offset 0.17 -x_pitch 0.34 -y_offset 0.17 -y_pitch 0.34
make_tracks met2 -x_offset 0.23 -x_pitch 0.46 -y_offset 0.23 -y_pitch 0.46
make_tracks met3 -x_offset 0.34 -x_pitch 0.68 -y_offset 0.34 -y_pitch 0.68
make_tracks met4 -x_offset 0.46 -x_pitch 0.92 -y_offset 0.46 -y_pitch 0.92
make_tracks met5 -x_offset 1.70 -x_pitch 3.40 -y_offset 1.70 -y_pitch 3.40
design_setup

write_stage 2_floorplan
