# Well taps and SRAM pin drivers

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl
read_stage $::env(OUT_DIR)/4_pins.odb

tapcell -distance $::env(TAP_PITCH) -tapcell_master $::env(TAP_CELL) -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Place the inverter of each address and write-mask pin at its pin, on sites that the taps left free
set halo $::env(MACRO_HALO)
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
take_placed_sites
set drivers 0
foreach inst $macros {
    foreach pattern {addr0* addr1* wmask0*} {
        incr drivers [place_pin_drivers $inst $pattern [expr {$halo + 0.5}]]
    }
}
puts "flow: placed $drivers SRAM pin drivers"

write_stage 5_tapcells
