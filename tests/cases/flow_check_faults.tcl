# Planted faults for the flow checks

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/checks.tcl
source $::env(FLOW_DIR)/lib/floorplan.tcl

set fault $::env(FAULT)
read_db $::env(OUT_DIR)/6_grid.odb
design_setup
set block [ord::get_db_block]

switch $fault {
    unconstrained {
        # Read clocks without any port budget
        read_sdc $::env(CASES_DIR)/unconstrained.sdc
        check_constraints
    }
    unmatched {
        # Read a budget on a port that does not exist
        read_sdc $::env(CASES_DIR)/unmatched.sdc
    }
    macro {
        # Move the second tag macro onto the first
        read_sdc $::env(SDC_FILE)
        set macros [macros_of sky130_sram_2kbyte_1rw1r_32x512_8]
        set first [lindex $macros 0]
        set second [lindex $macros 1]
        lassign [$first getLocation] x y
        $second setPlacementStatus PLACED
        $second setLocation [expr {$x + 1000}] $y
        $second setPlacementStatus FIRM
        check_macros $macros $::env(MACRO_CHANNEL)
    }
    supply {
        # Take one tap off its ground
        read_sdc $::env(SDC_FILE)
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $::env(TAP_CELL)} {
                [$inst findITerm VGND] disconnect
                break
            }
        }
        check_supplies
    }
}
puts "flow_check_faults: $fault planted, and the session went on"
