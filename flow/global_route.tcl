# Global route on M2 to M7, repair on the routed estimate, antenna check
source flow/corners.tcl
read_db build/flow/4_2_shift_hold.odb
dont_use_cells
# Hold buffers serve hold repair only: as wire or slew buffers each one costs about 50 ps of setup
set_dont_use [get_lib_cells */HB*]

# The router needs the clocks, so the SDC comes before the route and picks the register for the
# port budgets on placement estimates. Those put input-port hold about 3 ps under sign-off's choice,
# and bare wires about 9 ps over it.
wire_parasitics
estimate_parasitics -placement
set flow_scan_free 1
set ::clock_tree_built 1
read_sdc sdc/baltoro_phs_func.sdc
wire_parasitics

# M8 and M9 belong to the grid, so no signal is routed above M7
set_global_routing_layer_adjustment $min_routing_layer-$max_signal_layer $route_layer_adjustment
file mkdir build/flow/reports
global_route -congestion_iterations 100 -congestion_report_file build/flow/reports/congestion.rpt -verbose

estimate_parasitics -global_routing
timing_summary routed_estimate

# Repair on the global route's parasitics; the changed nets are routed again incrementally.
# Extraction of the routed database read setup 47 ps worse than this estimate, so setup keeps 40 ps here.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 40
unset_dont_use [get_lib_cells */HB*]
# Hold keeps 10 ps here. With 20 ps, 4,211 endpoints fell under the margin and the repair ran
# for over 20 minutes without finishing; the ECO rounds on the extracted database keep 10 ps too.
repair_timing -hold -hold_margin 10
global_connect
set_placement_padding -masters [lsort -unique [lmap cell [get_lib_cells */$padded_cells] {get_property $cell name}]] -left 1 -right 1
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file build/flow/reports/congestion_repaired.rpt

estimate_parasitics -global_routing
timing_summary repaired

# The kit's technology LEF has no antenna rules and the kit no diode cell, so the check is kept as the gate
set violations [check_antennas -report_file build/flow/reports/antenna.txt]
puts "route: antenna check found $violations violating nets"
if {$violations != 0} {
    error "antenna violations, see build/flow/reports/antenna.txt"
}

write_db build/flow/5_1_global_route.odb
write_verilog build/flow/5_1_global_route.v
