# Clock tree of clk and apb_clk, then setup and hold repair at SS and FF
source flow/corners.tcl
read_db build/flow/3_3_place.odb
dont_use_cells
# Hold buffers serve hold repair only: as wire or slew buffers each one costs about 50 ps of setup
set_dont_use [get_lib_cells */HB*]
set flow_scan_free 1
read_sdc sdc/baltoro_phs_func.sdc
wire_parasitics

set block [ord::get_db_block]

# Clock port behind a net through buffers only; empty behind a clock gate
proc ungated_root {net} {
    foreach term [$net getBTerms] {
        return [$term getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return ""
        }
        return [ungated_root [[$inst findITerm A] getNet]]
    }
    return ""
}

# Macro clock pins leave the clock net during the tree build. The tree builder would put them on a
# tree of their own, clocked well before the flops; they are hung on the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend macro_clock_pins [list $iterm [ungated_root $net]]
        $iterm disconnect
    }
}
puts "clock: [llength $macro_clock_pins] macro clock pins taken off the clock nets"

# Tree of the approved clock cells only: LVT buffers of x4 and up
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -balance_levels -apply_ndr none
repair_clock_nets

# Each macro gets its own clock buffer, a copy of the nearest leaf buffer of the ungated register tree,
# driven from that leaf buffer's input and placed at the macro's clock pins. The macro then sees the
# latency of the registers around it; sharing a leaf net loaded it with up to 16 pins and made it late.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf* [$inst getName]]} continue
    set root [ungated_root [[$inst findITerm Y] getNet]]
    if {$root eq ""} continue
    lassign [$inst getLocation] x y
    dict lappend leaves $root [list $x $y $inst]
}
set macro_pins {}
foreach item $macro_clock_pins {
    lassign $item iterm root
    dict lappend macro_pins [[$iterm getInst] getName] $iterm
    dict set macro_root [[$iterm getInst] getName] $root
}
set dbu [$block getDbUnitsPerMicron]
set index 0
dict for {name iterms} $macro_pins {
    set pin_box [[lindex $iterms 0] getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    foreach leaf [dict get $leaves [dict get $macro_root $name]] {
        lassign $leaf x y inst
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$index]
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    set macro_box [[$block findInst $name] getBBox]
    set gap [expr {round(($macro_halo_um + 0.5) * $dbu)}]
    set bx [expr {$px < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - $gap - [[$best getMaster] getWidth] : [$macro_box xMax] + $gap}]
    $buffer setLocation $bx $py
    $buffer setPlacementStatus PLACED
    incr index
}
puts "clock: [llength $macro_clock_pins] macro clock pins on $index macro clock buffers"

# Port budgets now follow the built tree
set ::clock_tree_built 1
read_sdc sdc/baltoro_phs_func.sdc
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold
timing_summary tree

# Setup first, then hold with a margin at both corners, so that hold buffers go on paths that keep their setup
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
report_checks -path_delay min -group_path_count 20000 -format end -slack_max 0 -digits 1 > build/flow/reports/cts_hold_misses.txt
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
timing_summary repaired

write_db build/flow/4_1_cts.odb
write_verilog build/flow/4_1_cts.v
