# Clock tree of clk and apb_clk, then setup and hold repair at SS and FF
source flow/corners.tcl
read_db build/flow/3_4_spares.odb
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
# No dummy loads: they hang an inverter below x4 on the clock net, and an INVx13 load on a 60 um
# branch of a gated tree set the worst clock-pin slew of runs 10 to 12
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -balance_levels -apply_ndr none -dont_use_dummy_load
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

# Clock nets whose registers see too slow an edge. The tree builder places a branch's buffer at
# its sub-region's branch point, so a gated tree whose registers sit apart got a 60 um net and
# 75 ps of slew at TT. Such a net is split in two halves, each behind a buffer at its centre.
# This runs once: repeated, it stacked up to nine buffers on one branch.
proc split_slow_clock_nets {limit_ps buffer} {
    set block [ord::get_db_block]
    estimate_parasitics -placement
    set slow {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $limit_ps} {
            set net [[sta::sta_to_db_pin $pin] getNet]
            dict set slow [$net getName] $net
        }
    }
    set count 0
    foreach net [dict values $slow] {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] < 2} continue

        # Split at the median along the longer side; each half gets a buffer at its centre, so
        # both keep the same number of levels
        set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
        set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
        set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
        set sorted [lsort -integer -index 0 [lmap iterm $loads {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]]
        set half [expr {[llength $sorted] / 2}]
        set dbu [$block getDbUnitsPerMicron]
        foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
            set sx 0
            set sy 0
            foreach item $group {
                lassign [[[lindex $item 1] getInst] getLocation] x y
                incr sx $x
                incr sy $y
            }
            set location [list [expr {double($sx) / [llength $group] / $dbu}] [expr {double($sy) / [llength $group] / $dbu}]]
            set pins [lmap item $group {get_pins [[[lindex $item 1] getInst] getName]/[[[lindex $item 1] getMTerm] getName]}]
            insert_buffer -buffer_cell $buffer -load_pins $pins -location $location \
                -buffer_name clkbuf_slew_$count -net_name clknet_slew_$count
            incr count
        }
    }
    foreach net [$block getNets] {
        if {[string match clknet_slew_* [$net getName]]} {
            $net setSigType CLOCK
        }
    }
    puts "clock: $count buffers on clock nets whose registers saw over $limit_ps ps of slew"
}
# Sign-off allows 60 ps at TT. Clock slew here is mostly wire, so SS reads only a little above TT
# (89 against 83 ps at the worst pin), and the placement estimate reads above the extraction.
split_slow_clock_nets 55 BUFx8_ASAP7_75t_L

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
