# Synthesis

yosys -import

set kit $::env(KIT_DIR)
set top $::env(TOP)
set out $::env(OUT_DIR)

# Read the approved cells and the SRAM views as black boxes
read_liberty -lib $kit/approved_ss_100C_1v60.lib
foreach lib [glob $kit/sram/*_ss_100C_1v60.lib] {
    read_liberty -lib $lib
}

# Elaborate with one module per instance
read_slang --keep-hierarchy --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Keep the replicated event copies apart, since opt_merge would fold equal registers into one
setattr -set keep 1 event_broadcast*/t:\$*dff*

# Generic synthesis
# Arithmetic is not shared: sharing merged the tag table's four parallel latency subtracts into
# one behind the forwarding select, which put the select and the subtract in series
synth -top $top -run :fine -noshare
opt -fast -mux_undef -mux_bool -undriven -fine
memory_map
opt -mux_undef -mux_bool -undriven -fine

# Map carry chains to parallel-prefix adders: a ripple chain of maj3 cells takes about 0.7 ns a bit at
# the slow corner
techmap -map +/techmap.v -map +/choices/han-carlson.v
opt -fast

# Keep register names for equivalence checking
splitnets
yosys rename -wire t:\$_*DFF*

# Map flops to dfxtp and the reset synchronizers to dfrtp
dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_PN0_ 01
set flops {}
foreach cell {dfxtp_1 dfrtp_1} {
    lappend flops sky130_fd_sc_hd__$cell
}
set others {}
foreach line [split [read [open $kit/approved_cells.txt]] "\n"] {
    if {[regexp {__(df|edf|sdf|dl)} $line] && $line ni $flops} {
        lappend others -dont_use $line
    }
}
dfflibmap -liberty $kit/approved_ss_100C_1v60.lib {*}$others
opt -fast

# Map logic for delay at the slow corner. The script is the stock one without its dc2 step, which
# rewrote the prefix adders into ripple chains (a 32-bit subtract took 11.2 ns at the slow corner with
# it, and 4.0 ns without).
abc -liberty $kit/approved_ss_100C_1v60.lib -script "+$::env(SYNTH_ABC_SCRIPT)"
opt_clean

# Tie constants and split internal buses
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
setundef -zero
splitnets
opt_clean -purge

# Report the units before flattening
tee -o $out/synth_hier_stat.txt stat -liberty $kit/approved_ss_100C_1v60.lib
tee -q -o $out/synth_modules.txt ls
check -assert -noinit -mapped

# Write the flat netlist
flatten
opt_clean -purge

# Buffer ports that share a net or a constant
insbuf -buf sky130_fd_sc_hd__buf_2 A X
tee -o $out/synth_stat.txt stat -liberty $kit/approved_ss_100C_1v60.lib
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
