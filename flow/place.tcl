# Port buffers, electrical and setup repair, detailed placement
source flow/libs.tcl
read_db build/flow/3_2_scan_stitch.odb
dont_use_cells
# Hold buffers serve hold repair only: as wire or slew buffers each one costs about 50 ps of setup
set_dont_use [get_lib_cells */HB*]
set flow_scan_free 1
read_sdc sdc/baltoro_phs_func.sdc
source $kit_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_signal_layer -clock $min_routing_layer-$max_signal_layer

# Synthesis leaves one tie cell for each constant, which repair_design does not split
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
estimate_parasitics -placement

buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# buffer_ports leaves out inputs under case analysis and the scan outputs, which the stitch drives from gates
foreach port [get_ports {scan_in* scan_out*}] {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_nets -of_objects $port]
}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Setup repair by sizing and Vt swap with ideal clocks, 10 ps kept for the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose

write_db build/flow/3_3_place.odb
write_verilog build/flow/3_3_place.v
