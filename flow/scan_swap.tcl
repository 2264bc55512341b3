# Scan flops: every DFFHQN becomes the SDFH of its size and Vt with its enable on scan_en.
# The reset synchronizers stay plain, found by their asynchronously cleared flops; SI is stitched after global placement.
source flow/libs.tcl
read_db build/flow/2_3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_en [[$block findBTerm scan_en] getNet]
set reset_synchronizers {}
foreach inst [$block getInsts] {
    if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
        dict set reset_synchronizers [file rootname [$inst getName]] 1
    }
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQN(x\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    if {[dict exists $reset_synchronizers [file rootname [$inst getName]]]} {
        incr kept
        continue
    }

    # swapMaster refuses a master with more pins, so the flop is made anew under its own name
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFH${drive}_ASAP7_75t_$vt] $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_en
    incr swapped
}
puts "scan: $swapped flops swapped to SDFH, $kept reset synchronizer flops left plain"
global_connect

write_db build/flow/2_4_scan_swap.odb
