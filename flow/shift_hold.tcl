# Hold repair in the shift mode, where the reset pins are timed inputs of the shift clock
source flow/corners.tcl
read_db build/flow/4_1_cts.odb
dont_use_cells
set flow_scan_free 1
read_sdc sdc/baltoro_phs_shift.sdc
wire_parasitics

# The SDC takes the register for the port budgets as the clock arrivals stand when it is read, so it is
# read again after the placement estimate; propagating the clocks drops the clock nets' parasitics, so
# that comes before the estimate
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc sdc/baltoro_phs_shift.sdc
timing_summary shift

# The functional mode cuts the hold checks of the reset pins; here they reach the reset synchronizers.
# repair_timing cannot put a buffer in front of a dont_touch cell and stops (RSZ-3009), and a spare
# flop's scan-enable pin can share the scan_en net with registers that need hold buffers there, so
# the spares are released for the repair and held again after it. Hold repair only adds buffers.
set held_spares {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isDoNotTouch] && [string match spare_* [$inst getName]]} {
        lappend held_spares $inst
        $inst setDoNotTouch 0
    }
}
repair_timing -hold -hold_margin 10
foreach inst $held_spares {
    $inst setDoNotTouch 1
}
global_connect
set_placement_padding -masters [lsort -unique [lmap cell [get_lib_cells */$padded_cells] {get_property $cell name}]] -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
timing_summary shift_repaired

write_db build/flow/4_2_shift_hold.odb
write_verilog build/flow/4_2_shift_hold.v
