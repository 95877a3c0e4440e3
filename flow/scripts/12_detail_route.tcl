# Detailed routing

source $::env(FLOW_DIR)/lib/setup.tcl
source $::env(FLOW_DIR)/lib/repair.tcl
source $::env(FLOW_DIR)/lib/extract.tcl
source $::env(FLOW_DIR)/lib/report.tcl
set ::clock_tree_built 1
read_stage $::env(OUT_DIR)/11_global_route.odb
set_thread_count $::env(ROUTE_THREADS)
pad_cells

if {![grt::have_routes]} {
    error "flow: 11_global_route.odb holds no global routes"
}

# Route on the layers that design_setup gives, with the checker's markers written every few passes
set markers $::env(OUT_DIR)/12_detail_route_drc.rpt
detailed_route -output_drc $markers -output_maze $::env(OUT_DIR)/12_detail_route_maze.log \
    -droute_end_iter $::env(ROUTE_END_ITERATION) -drc_report_iter_step 5 -verbose 1

# Repair what antennas the routed wires left, and route the repairs
repair_routed_antennas $markers $::env(OUT_DIR)/12_detail_route_antennas.rpt

# Count the markers that the router left
set fp [open $markers]
set marker_count [regexp -all -line {^violation type:} [read $fp]]
close $fp
puts "flow: $marker_count router markers left"
report_design_area

write_stage 12_detail_route

# Extract the routed wires for the ECO only after the database is written. Extraction rewrites the wires
# at pins into non-orthogonal pieces, on which a later detailed route stops (DRT-1010).
extract_corners $::env(OUT_DIR)/12_detail_route
report_stage 12_detail_route
