# Global placement, timed against the functional constraints
source flow/libs.tcl
read_db build/flow/2_4_scan_swap.odb
dont_use_cells
set flow_scan_free 1
read_sdc sdc/baltoro_phs_func.sdc
source $kit_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_signal_layer -clock $min_routing_layer-$max_signal_layer

# Descriptor input registers beside their pins. Left to the placer they followed the descriptor's
# data to the pending store, up to 185 um from the west pins, so the skid's gated clock leaves
# spread over the south arm with long nets and late arrivals against the other port registers.
# They are held in a column east of the context macros, level with their pins, while the rest is
# placed, and legalized later with everything else.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set context_east 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match g_context* [$inst getName]]} {
        set context_east [expr {max($context_east, [[$inst getBBox] xMax])}]
    }
}
set register_column [expr {$context_east + round(($macro_halo_um + $input_register_gap_um) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set input_registers {}
foreach term [$block getBTerms] {
    if {![string match in_* [$term getName]] || [$term getIoType] ne "INPUT"} continue
    set pin_box [[lindex [$term getBPins] 0] getBBox]
    set row_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 / $row_height * $row_height}]
    set column $register_column
    foreach iterm [[$term getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] ne "D" || ![string match SDFH* [[$inst getMaster] getName]]} continue
        $inst setLocation $column $row_y
        $inst setPlacementStatus FIRM
        lappend input_registers $inst
        incr column [[$inst getMaster] getWidth]
    }
}
if {![llength $input_registers]} {
    error "place: no input register found behind the in_* ports"
}
puts "place: [llength $input_registers] input registers held beside the west pins"

global_placement -density $place_density -timing_driven -skip_io

foreach inst $input_registers {
    $inst setPlacementStatus PLACED
}

write_db build/flow/3_1_global_place.odb
