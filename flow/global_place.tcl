# Global placement, timed against the functional constraints
source flow/libs.tcl
read_db build/flow/2_4_scan_swap.odb
dont_use_cells
set flow_scan_free 1
read_sdc sdc/baltoro_phs_func.sdc
source $kit_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_signal_layer -clock $min_routing_layer-$max_signal_layer

global_placement -density $place_density -timing_driven -skip_io

write_db build/flow/3_1_global_place.odb
