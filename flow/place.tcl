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

# buffer_ports leaves out inputs under case analysis and the scan outputs, which the stitch drives
# from gates; each gets a buffer beside its pin, made by odb because insert_buffer crashes on these nets
set block [ord::get_db_block]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
foreach term [$block getBTerms] {
    if {![string match scan_in* [$term getName]] && ![string match scan_out* [$term getName]]} continue
    set net [$term getNet]
    regsub -all {[][]} [$term getName] _ name
    set buffer [odb::dbInst_create $block $port_buffer port_buffer_$name]
    set buffered [odb::dbNet_create $block port_buffer_net_$name]
    if {[$term getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm connect $buffered
        }
    } else {
        $term connect $buffered
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set pin_box [[lindex [$term getBPins] 0] getBBox]
    $buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 3000}]
    $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Setup repair by sizing and Vt swap with ideal clocks, 10 ps kept for the clock tree
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
global_connect

set_placement_padding -masters [lsort -unique [lmap cell [get_lib_cells */$padded_cells] {get_property $cell name}]] -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

write_db build/flow/3_3_place.odb
write_verilog build/flow/3_3_place.v
