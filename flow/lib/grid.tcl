# Power grid

# Supply connections, the SRAM supplies included
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^VPB$}
add_global_connection -net VPWR -inst_pattern {.*} -pin_pattern {^vccd1$}
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^VNB$}
add_global_connection -net VGND -inst_pattern {.*} -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VPWR -ground VGND

# Standard-cell grid: met1 rails, met4 straps between the macros, met5 straps over everything. The met5
# straps are the block's supply pins, which the chip's own straps continue.
define_pdn_grid -name core -voltage_domains CORE -pins $::env(SUPPLY_LAYER)
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $::env(MET4_STRAP_WIDTH) -pitch $::env(MET4_STRAP_PITCH) -offset $::env(MET4_STRAP_OFFSET)
add_pdn_stripe -grid core -layer $::env(SUPPLY_LAYER) -width $::env(MET5_STRAP_WIDTH) -pitch $::env(MET5_STRAP_PITCH) -offset $::env(MET5_STRAP_OFFSET)
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers "met4 $::env(SUPPLY_LAYER)"

# SRAMs: their vertical met4 supply bars join the met5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} \
    -halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)" -grid_over_boundary
add_pdn_connect -grid sram -layers "met4 $::env(SUPPLY_LAYER)"

pdngen
