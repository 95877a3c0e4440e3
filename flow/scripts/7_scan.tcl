# Scan flop swap

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/scan.tcl
read_stage $::env(OUT_DIR)/6_grid.odb

set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]

# Swap every dfxtp for the sdfxtp of its drive. SCE follows scan_en, and SCD holds the flop's own output
# until the chains are stitched after placement. The reset synchronizers are dfrtp and stay as they are.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__dfxtp_(\d+)$} $name -> drive]} continue
    set new [replace_master $inst [[ord::get_db] findMaster sky130_fd_sc_hd__sdfxtp_$drive]]
    [$new findITerm SCE] connect $scan_en
    [$new findITerm SCD] connect [[$new findITerm Q] getNet]
    incr swapped
}
global_connect
puts "flow: swapped $swapped flops to sdfxtp"

set left 0
foreach inst [$block getInsts] {
    if {[string match sky130_fd_sc_hd__dfxtp_* [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left} {
    error "flow: $left dfxtp flops left unswapped"
}

write_stage 7_scan
