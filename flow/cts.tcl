# Clock tree of clk and apb_clk, scan chains by leaf clock net, then setup and hold repair at SS and FF
source flow/corners.tcl
read_db build/flow/3_4_spares.odb
set block [ord::get_db_block]

# Buffers that feed only scan links, which are stitched again after the tree: their loads go back on
# the buffer's input net. They are removed here because a cell destroyed after the tree build stopped
# the repair below with ORD-2018.
set removed 0
set found 1
while {$found} {
    set found 0
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {$input eq "NULL" || $output eq "NULL" || [llength [$input getBTerms]] || [llength [$output getBTerms]]} continue
        set loads [$output getITerms]
        set scan_only 1
        foreach iterm $loads {
            set pin [[$iterm getMTerm] getName]
            set load [$iterm getInst]
            if {[$iterm isOutputSignal]} continue
            if {!($pin eq "SI" && [string match SDFH* [[$load getMaster] getName]]) &&
                    !($pin eq "A" && [string match scan_out_gate_* [$load getName]])} {
                set scan_only 0
            }
        }
        if {!$scan_only} continue
        foreach iterm $loads {
            if {![$iterm isOutputSignal]} {
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        set found 1
    }
}
puts "scan: $removed buffers on scan links removed"

dont_use_cells
# Hold buffers serve hold repair only: as wire or slew buffers each one costs about 50 ps of setup
set_dont_use [get_lib_cells */HB*]
set flow_scan_free 1
read_sdc sdc/baltoro_phs_func.sdc
wire_parasitics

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

# Clock ports of the SDC
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Clock pins of a master, from its Liberty
proc clock_mterms {master} {
    set names {}
    foreach lib_pin [get_lib_pins -of_objects [lindex [get_lib_cells */[$master getName]] 0]] {
        if {[get_property $lib_pin is_clock]} {
            lappend names [get_property $lib_pin name]
        }
    }
    return $names
}

# Macro clocks leave the tree during its build. The tree builder would put the macros on a tree of
# their own, clocked well before the flops; they are hung on the register tree afterwards. A macro
# clock pin is either on an ungated clock net itself, and then taken off it, or behind a clock gate
# whose clock input is on one, and then that input is taken off.
set macro_clocks {}
set macro_roots {}
set macro_gates {}
set gated_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock_pins [clock_mterms [$inst getMaster]]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni $clock_pins} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set root [ungated_root $net]
        if {$root in $clock_ports} {
            dict lappend macro_clocks [$inst getName] $iterm
            dict set macro_roots [$inst getName] $root
            dict set macro_gates [$inst getName] ""
            $iterm disconnect
            continue
        }
        set gate ""
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal]} {
                set gate [$driver getInst]
            }
        }
        set gate_clock ""
        if {$gate ne ""} {
            set gate_pins [clock_mterms [$gate getMaster]]
            foreach input [$gate getITerms] {
                if {[$input isInputSignal] && [[$input getMTerm] getName] in $gate_pins && [$input getNet] ne "NULL"} {
                    set gate_clock $input
                }
            }
        }
        if {$gate_clock eq "" || [ungated_root [$gate_clock getNet]] ni $clock_ports} {
            error "clock: [$inst getName]/[[$iterm getMTerm] getName] is neither on an ungated clock net nor behind a clock gate on one"
        }
        if {![dict exists $macro_clocks [$gate getName]]} {
            dict set macro_roots [$gate getName] [ungated_root [$gate_clock getNet]]
            dict set macro_gates [$gate getName] $gate_clock
            $gate_clock disconnect
        }
        dict lappend macro_clocks [$gate getName] $iterm
        $net setSigType CLOCK
        incr gated_pins
    }
}
puts "clock: [dict size $macro_clocks] macro clocks taken off the clock nets, $gated_pins macro clock pins behind clock gates"

# Tree of the approved clock cells only: LVT buffers of x4 and up
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# No dummy loads: they hang an inverter below x4 on the clock net, and an INVx13 load on a 60 um
# branch of a gated tree set the worst clock-pin slew of runs 10 to 12
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
    -sink_clustering_enable -balance_levels -apply_ndr none -dont_use_dummy_load
repair_clock_nets

# Each macro clock goes on the input net of the nearest leaf buffer of the ungated register tree,
# through its clock gate or else through a copy of that leaf buffer, placed at the macro's clock pins.
# The macro then sees the latency of the registers around it; sharing a leaf net loaded it with up to
# 16 pins and made it late.
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf* [$inst getName]]} continue
    set root [ungated_root [[$inst findITerm Y] getNet]]
    if {$root eq ""} continue
    lassign [$inst getLocation] x y
    dict lappend leaves $root [list $x $y $inst]
}
set dbu [$block getDbUnitsPerMicron]
set index 0
dict for {name iterms} $macro_clocks {
    set pin_box [[lindex $iterms 0] getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    foreach leaf [dict get $leaves [dict get $macro_roots $name]] {
        lassign $leaf x y inst
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set input [dict get $macro_gates $name]
    if {$input eq ""} {
        set cell [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$index]
        set input [$cell findITerm A]
        set net [odb::dbNet_create $block clknet_macro_$index]
        $net setSigType CLOCK
        [$cell findITerm Y] connect $net
        foreach iterm $iterms {
            $iterm connect $net
        }
        incr index
    } else {
        # The synthesized gate is an ICGx1, which drove a 25 fF macro clock pin with up to 290 ps of
        # slew at SS; it takes the drive of a leaf buffer
        set cell [$input getInst]
        $cell swapMaster [[ord::get_db] findMaster $macro_clock_gate]
    }
    $input connect [[$best findITerm A] getNet]
    set macro_box [[[lindex $iterms 0] getInst] getBBox]
    set gap [expr {round(($macro_halo_um + 0.5) * $dbu)}]
    set bx [expr {$px < ([$macro_box xMin] + [$macro_box xMax]) / 2 ? [$macro_box xMin] - $gap - [[$cell getMaster] getWidth] : [$macro_box xMax] + $gap}]
    $cell setLocation $bx $py
    $cell setPlacementStatus PLACED
}
puts "clock: [dict size $macro_clocks] macro clocks on leaf buffer inputs, $index of them through macro clock buffers"

# Clock nets whose registers see too slow an edge. The tree builder places a branch's buffer at
# its sub-region's branch point, so a gated tree whose registers sit apart got a 60 um net and
# 75 ps of slew at TT. Such a net is split in two halves, each behind a buffer at its centre.
# This runs once: repeated, it stacked up to nine buffers on one branch.
proc split_slow_clock_nets {limit_ps limit_um buffer} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    estimate_parasitics -placement
    set slow {}
    foreach pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] > $limit_ps} {
            set net [[sta::sta_to_db_pin $pin] getNet]
            dict set slow [$net getName] $net
        }
    }

    # The estimate alone missed a gated leaf whose buffer stood 44 um from part of its flops: 77 ps
    # after routing on lower layers. A net that reaches a flop further than limit_um from its
    # driver is split as well.
    set far 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [dict exists $slow [$net getName]]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} continue
        lassign [$driver getLocation] dx dy
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} continue
            lassign [[$iterm getInst] getLocation] x y
            if {abs($x - $dx) + abs($y - $dy) > $limit_um * $dbu} {
                dict set slow [$net getName] $net
                incr far
                break
            }
        }
    }
    puts "clock: [dict size $slow] clock nets to split, $far of them for distance alone"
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
split_slow_clock_nets 55 30 BUFx8_ASAP7_75t_L

# Scan chains again, now by leaf clock net. Flops on one leaf net share their clock edge, so a link
# between them needs no hold buffer, while a link between two leaves of different latency does. The
# ports, the scan_out gates and the chains' domains and lengths stay as the placement stage made them.
proc clock_root {net} {
    foreach term [$net getBTerms] {
        return [$term getName]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        foreach pin {CLK A} {
            set input [$inst findITerm $pin]
            if {$input ne "NULL" && [$input getNet] ne "NULL"} {
                return [clock_root [$input getNet]]
            }
        }
    }
    return ""
}

# Scan flops by domain and leaf net, and the first stages of synchronizers
set leaf_root {}
set leaf_flops {}
set domain_of {}
set scan_nets {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $leaf_root [$leaf getName]]} {
        dict set leaf_root [$leaf getName] [clock_root $leaf]
    }
    set domain [dict get $leaf_root [$leaf getName]]
    dict set domain_of [$inst getName] $domain
    dict lappend leaf_flops [list $domain [$leaf getName]] $inst
    set si_net [[$inst findITerm SI] getNet]
    if {$si_net ne "NULL"} {
        lappend scan_nets [$si_net getName]
    }
}
set first_stages {}
dict for {name domain} $domain_of {
    set net [[[$block findInst $name] findITerm D] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set source [[$iterm getInst] getName]
        if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne $domain} {
            dict set first_stages $name 1
        }
    }
}

# Each chain's scan-in net, found from its port through the port buffers
set scan_in_nets {}
foreach name $scan_nets {
    set net [$block findNet $name]
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    foreach term [$net getBTerms] {
        if {[string match scan_in* [$term getName]]} {
            dict set scan_in_nets [$term getName] [$block findNet $name]
        }
    }
}

# Leaves in a serpentine over rows 10 um tall by their centres, the flops of each leaf by nearest
# neighbour from the last flop placed, then cut into chains of equal length
set band [expr {10 * $dbu}]
set chain_file [open build/flow/scan_chains_cts.txt w]
puts $chain_file "# chain domain scan_in scan_out length, then one flop a line from scan_in to scan_out."
puts $chain_file "# Each SI takes the previous flop's QN, so values invert at every stage; scan_out is the last QN AND test_mode."
dict for {domain chains} $clock_chains {
    set keyed {}
    dict for {key insts} $leaf_flops {
        if {[lindex $key 0] ne $domain} continue
        set sx 0
        set sy 0
        foreach inst $insts {
            lassign [$inst getLocation] x y
            incr sx $x
            incr sy $y
        }
        set cx [expr {$sx / [llength $insts]}]
        set cy [expr {$sy / [llength $insts]}]
        set row [expr {$cy / $band}]
        lappend keyed [list $row [expr {$row % 2 ? -$cx : $cx}] $insts]
    }
    if {![llength $keyed]} {
        error "scan: no scan flop in domain $domain"
    }
    set ordered {}
    set px 0
    set py 0
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        set left [lindex $item 2]
        set group {}
        while {[llength $left]} {
            set nearest 0
            set nearest_distance ""
            foreach inst $left position [lsearch -all $left *] {
                lassign [$inst getLocation] x y
                set distance [expr {abs($x - $px) + abs($y - $py)}]
                if {$nearest_distance eq "" || $distance < $nearest_distance} {
                    set nearest $position
                    set nearest_distance $distance
                }
            }
            set inst [lindex $left $nearest]
            lappend group $inst
            lassign [$inst getLocation] px py
            set left [lreplace $left $nearest $nearest]
        }

        # Spare flops follow the first other flop of their leaf, so that each takes its scan input
        # from its own leaf net and never needs a hold buffer: repair_timing cannot put one in front
        # of a dont_touch cell and stops (RSZ-3009)
        set spare_flops {}
        set others {}
        foreach inst $group {
            if {[string match spare_* [$inst getName]]} {
                lappend spare_flops $inst
            } else {
                lappend others $inst
            }
        }
        if {[llength $others]} {
            set group [concat [lrange $others 0 0] $spare_flops [lrange $others 1 end]]
        }
        lappend ordered {*}$group
    }

    set count [llength $ordered]
    set chain_count [llength $chains]
    foreach chain $chains index [lsearch -all $chains *] {
        set first [expr {$index * $count / $chain_count}]
        set last [expr {($index + 1) * $count / $chain_count - 1}]
        set members [lrange $ordered $first $last]
        if {[dict exists $first_stages [[lindex $members end] getName]]} {
            set members [concat [lrange $members 0 end-2] [lindex $members end] [lindex $members end-1]]
        }
        set position [lsearch -not -glob [lmap inst $members {$inst getName}] spare_*]
        if {$position > 0} {
            set members [concat [lrange $members $position $position] [lreplace $members $position $position]]
        }

        set previous [dict get $scan_in_nets scan_in\[$chain\]]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan]
                [$inst findITerm QN] connect $previous
            }
        }
        [[$block findInst scan_out_gate_$chain] findITerm A] connect $previous

        puts $chain_file "chain $chain $domain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
        foreach inst $members {
            puts $chain_file [$inst getName]
        }
        puts "scan: chain $chain on $domain, [llength $members] flops"
    }
}
close $chain_file

# Spare flops, now in the chains, keep their cell through every repair
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [string match SDFH* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# Port budgets now follow the built tree. The SDC takes the register nearest the mean clock arrival as
# it stands when the SDC is read, so the placement estimate comes first; and it comes after the clocks
# are propagated, because that drops the clock nets' parasitics.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc sdc/baltoro_phs_func.sdc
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

set_placement_padding -masters [lsort -unique [lmap cell [get_lib_cells */$padded_cells] {get_property $cell name}]] -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
timing_summary repaired

write_db build/flow/4_1_cts.odb
write_verilog build/flow/4_1_cts.v
