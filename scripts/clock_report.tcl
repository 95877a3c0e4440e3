# Clock report of the finished layout

set corner $::env(CORNER)
set mode $::env(SIGNOFF_MODE)
set kit $::env(KIT_DIR)
set out_dir $::env(REPORT_DIR)
set_thread_count 4

# Extraction rules of the kit for each corner
set rules [dict create ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min]
if {![dict exists $rules $corner]} {
    error "clock_report: no extraction rules for corner $corner"
}

# Load one corner alone, so that every figure is of that corner
define_corners $corner
read_liberty $kit/approved_$corner.lib
set sram_libs [lsort [glob -nocomplain $kit/sram/*_$corner.lib]]
if {[llength $sram_libs] != 2} {
    error "clock_report: expected two SRAM views for $corner in $kit/sram, found [llength $sram_libs]"
}
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $::env(CLOCK_REPORT_ODB)
puts "clock_report: read $::env(CLOCK_REPORT_ODB) for $corner"

# Extract the routed wires with the kit's rules. The cut resistances are the kit's, since its
# technology LEF leaves them out.
set tech [ord::get_db_tech]
foreach {layer ohms} {licon 0.0 mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
}
set spef $out_dir/clock_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.[dict get $rules $corner].calibre
write_spef $spef
read_spef $spef
puts "clock_report: parasitics from $spef"

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
sta::worst_slack_cmd max
puts "clock_report: constraints read, mode $mode"

# Rising clock arrival at a pin in ns, midway between the early and the late path, or empty
proc pin_latency {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ \S+ \S+ (\S+) \^} [$path tag] -> name] || $name ne $clock} continue
            lappend times [expr {[$path arrival] * 1e9}]
        }
        $paths finish
    }
    if {![llength $times]} {
        return ""
    }
    return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

# Clock pin of the cell that owns a data pin: clk0 or clk1 of an SRAM by its port number, else CLK
proc owning_clock_pin {pin} {
    set instance [$pin instance]
    set name [get_full_name $instance]
    if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
        if {![regexp {(\d)(\[\d+\])?$} [lindex [split [get_full_name $pin] /] end] -> port]} {
            error "clock_report: no SRAM port number in [get_full_name $pin]"
        }
        return [get_pins "$name/clk$port"]
    }
    return [get_pins "$name/CLK"]
}

# Clock pin of the register or SRAM that launches a path. The path's pins run from its end back to the
# clock port, so the launching clock pin is the last pin of the clock network before the data begins.
proc launch_clock_pin {path_end} {
    set pins [[$path_end path] pins]
    for {set index [expr {[llength $pins] - 1}]} {$index > 0} {incr index -1} {
        if {![sta::is_clock [lindex $pins [expr {$index - 1}]]]} {
            return [lindex $pins $index]
        }
    }
    return ""
}

# Minimum, mean and maximum of a list, formatted
proc spread {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "%6d  %7.3f %7.3f %7.3f" [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set lines {}
lappend lines "Clock report, corner $corner, mode $mode, layout $::env(CLOCK_REPORT_ODB)"
lappend lines "Latency is the rising clock arrival at the pin in ns, midway between the early and the late path."
lappend lines ""
lappend lines [format "%-10s %-34s %6s  %7s %7s %7s" clock sinks count min mean max]

# Sort every clock pin into registers, clock gates and SRAMs
set register_mean {}
foreach clock {core_clk apb_clk} {
    set groups [dict create registers {} gates {} srams {}]
    foreach pin [all_registers -clock_pins -clock $clock] {
        set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
        if {[$master isBlock]} continue
        dict lappend groups registers $pin
    }
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[string match *dlclkp* [$master getName]]} {
            dict lappend groups gates [get_pins "[$inst getName]/CLK"]
        } elseif {[$master isBlock]} {
            dict lappend groups srams [get_pins "[$inst getName]/clk0"] [get_pins "[$inst getName]/clk1"]
        }
    }

    # Report each group of the clock's sinks
    foreach {group label} {registers "registers" gates "clock gates (CLK)" srams "SRAM clock pins"} {
        set latencies {}
        foreach pin [dict get $groups $group] {
            set latency [pin_latency $pin $clock]
            if {$latency ne ""} {
                lappend latencies $latency
            }
        }
        if {![llength $latencies]} {
            if {$group eq "registers"} {
                error "clock_report: $clock reaches no register"
            }
            continue
        }
        if {$group eq "registers"} {
            dict set register_mean $clock [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        }
        lappend lines [format "%-10s %-34s %s" $clock $label [spread $latencies]]
    }
    puts "clock_report: $clock sinks done"
}

# Interfaces: input ports, output ports and their clock. Scan chain 0 runs on apb_clk and chains 1
# to 7 on core_clk, and the sign-off's clock check counts their port registers in both modes.
set interfaces {
    header      core_clk {hdr_valid hdr_data* hdr_timestamp*} {}
    trigger     core_clk {} {trig_out*}
    fifo_read   core_clk {fifo_rd_en} {fifo_rd_data* fifo_empty}
    apb         apb_clk  {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*} {apb_prdata* apb_pready apb_pslverr}
    scan_apb    apb_clk  {scan_in[0]} {scan_out[0]}
    scan_core   core_clk {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}
                         {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}
}

lappend lines ""
lappend lines "Port registers: latency at the clock pins of the registers and SRAM ports that capture from the"
lappend lines "interface's inputs or launch its outputs, and the largest offset from the mean of the clock's registers."
lappend lines ""
lappend lines [format "%-10s %-10s %6s  %7s %7s %7s %9s" interface clock count min mean max "offset"]
set slack_lines {}
foreach {interface clock inputs outputs} $interfaces {
    set clock_pins [dict create]

    # Capturing pins of every path from the inputs
    set input_ports {}
    foreach pattern $inputs {
        set ports [get_ports $pattern]
        if {![llength $ports]} {
            error "clock_report: $pattern matches no port"
        }
        lappend input_ports {*}$ports
    }
    if {[llength $input_ports]} {
        foreach path_end [find_timing_paths -from $input_ports -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
            set pin [$path_end pin]
            if {[$pin is_top_level_port]} continue
            set clock_pin [owning_clock_pin $pin]
            dict set clock_pins [get_full_name $clock_pin] $clock_pin
        }
    }

    # Launching pins of every path to the outputs
    set output_ports {}
    foreach pattern $outputs {
        set ports [get_ports $pattern]
        if {![llength $ports]} {
            error "clock_report: $pattern matches no port"
        }
        lappend output_ports {*}$ports
    }
    foreach port $output_ports {
        foreach path_end [find_timing_paths -to $port -path_delay max -group_path_count 100 -endpoint_path_count 100 -unique_paths_to_endpoint] {
            set clock_pin [launch_clock_pin $path_end]
            if {$clock_pin eq "" || [$clock_pin is_top_level_port]} continue
            dict set clock_pins [get_full_name $clock_pin] $clock_pin
        }
    }

    # Latency of those clock pins against the clock's register mean
    set latencies {}
    set offset 0.0
    foreach pin [dict values $clock_pins] {
        set latency [pin_latency $pin $clock]
        if {$latency eq ""} {
            error "clock_report: $clock does not reach [get_full_name $pin]"
        }
        lappend latencies $latency
        set offset [expr {max($offset, abs($latency - [dict get $register_mean $clock]))}]
    }
    if {![llength $latencies]} {
        error "clock_report: no port register found for $interface"
    }
    lappend lines [format "%-10s %-10s %s %9.3f" $interface $clock [spread $latencies] $offset]

    # Worst setup and hold slack of the interface's paths
    foreach {side ports direction} [list max $input_ports -from min $input_ports -from max $output_ports -to min $output_ports -to] {
        if {![llength $ports]} continue
        set worst ""
        foreach path_end [find_timing_paths $direction $ports -path_delay $side -group_path_count 1] {
            set slack [expr {[$path_end slack] * 1e9}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            error "clock_report: no timed path $direction the $interface ports"
        }
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set way [expr {$direction eq "-from" ? "inputs" : "outputs"}]
        lappend slack_lines [format "%-10s %-8s %-6s %8.3f" $interface $way $check $worst]
    }
    puts "clock_report: $interface done, [llength $latencies] port registers"
}

lappend lines ""
lappend lines "Worst slack of the interface's paths in ns, with the SDC's budgets, derates and uncertainty."
lappend lines ""
lappend lines [format "%-10s %-8s %-6s %8s" interface ports check slack]
lappend lines {*}$slack_lines

# Write the report
set report $out_dir/clock_${mode}_$corner.txt
set fp [open $report w]
puts $fp [join $lines "\n"]
close $fp
puts [join $lines "\n"]
puts "clock_report: wrote $report"
