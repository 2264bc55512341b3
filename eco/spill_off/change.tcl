# THRESH.spill = 0 turns spilling off: the Select A spill flags gated with |THRESH.spill on spare cells
# of release 1.1's routed database, with no cell added, removed, moved or resized
set flow_corners {ss}
source flow/corners.tcl
set eco_dir build/eco/spill_off
read_db build/flow/6_final.odb
read_spef -corner ss build/flow/6_final.spef
set ::clock_tree_built 1
read_sdc sdc/baltoro_phs_func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc um {value} {
    return [format %.1f [expr {$value / double($::dbu)}]]
}

# Registers of the change, by their RTL names
set gated {}
set threshold {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_core_select\.stage_a_spill_(plain|after_hit)\\\[(\d)\\\]} $name -> kind bit]} {
        dict set gated "${kind}_$bit" $inst
    } elseif {[regexp {^spill\\\[(\d)\\\]} $name -> bit]} {
        dict set threshold $bit $inst
    }
}
if {[dict size $gated] != 16 || [dict size $threshold] != 6} {
    error "change: found [dict size $gated] spill flag registers and [dict size $threshold] threshold registers, expected 16 and 6"
}

# Spare groups and their free cells
foreach inst [$block getInsts] {
    if {[regexp {^spare_g(\d+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> group base index]} {
        dict set spares $group "${base}_$index" $inst
    }
}
proc group_centre {group} {
    set x 0
    set y 0
    set cells [dict values [dict get $::spares $group]]
    foreach inst $cells {
        lassign [centre $inst] cx cy
        incr x $cx
        incr y $cy
    }
    return [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

proc spare {group cell} {
    return [dict get $::spares $group $cell]
}

# Every net and spare that the change touches, for the lists below
set used {}
set nets_changed {}
proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
    }
    return $net
}

proc attach {inst pin net function} {
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::nets_changed [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set ::nets_changed [$net getName] 1
    dict set ::used [$inst getName] $function
}

# AND gates at the D inputs of the sixteen flag registers. Only a group's second NAND2, OAI21,
# NOR2 and INV serve here and in the enable, so that every group keeps one spare of each kind
# but the BUFx4 and the spare distance bound still holds for later changes. A gate is a NAND2 and INV pair,
# or an OAI21 with both A inputs on the enable and a NOR2 as the inverter.
dict for {group cells} $spares {
    dict set free $group {nand2_inv_2 oai21_nor2_2}
}
set enable [net_named u_core_select.spill_enable]

# The enable takes the two groups nearest to the threshold registers, ahead of the gates: its
# path runs through seven gates of the weakest drive, while the flags have over 300 ps to spare
set sum_x 0
set sum_y 0
dict for {bit inst} $threshold {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
}
set threshold_centre [list [expr {$sum_x / 6}] [expr {$sum_y / 6}]]
lassign [lsort -command {apply {{a b} {
    expr {[distance [group_centre $a] $::threshold_centre] - [distance [group_centre $b] $::threshold_centre]}
}}} [dict keys $spares]] first second
dict set free $first {}
dict set free $second {}

# Each flag register gets the free gate with the shortest detour from the flag's driver through the
# gate to the register, shortest detours first. The flags' setup slack at SS, read here on 1.1's
# extraction, is over 300 ps, so the detour and the two gate delays decide nothing in timing.
proc flag_driver {flop} {
    foreach iterm [[[$flop findITerm D] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "change: the D net of [$flop getName] has no driver"
}

dict for {key flop} $gated {
    dict set driver_at $key [centre [flag_driver $flop]]
    dict set flop_at $key [centre $flop]
    dict set slack $key [get_property [sta::find_pin "[$flop getName]/D"] slack_max]
}
proc detour {key group} {
    set here [group_centre $group]
    return [expr {[distance [dict get $::driver_at $key] $here] + [distance $here [dict get $::flop_at $key]]}]
}

# Shortest detours first, then moves and swaps while they shorten the longest of the pair
set pairs {}
foreach key [dict keys $gated] {
    foreach group [dict keys $spares] {
        lappend pairs [list $key $group [detour $key $group]]
    }
}
set taken {}
foreach group [dict keys $spares] {
    dict set taken $group [expr {2 - [llength [dict get $free $group]]}]
}
set home {}
foreach pair [lsort -integer -index 2 $pairs] {
    lassign $pair key group
    if {[dict exists $home $key] || [dict get $taken $group] == 2} continue
    dict set home $key $group
    dict incr taken $group
}
set improved 1
while {$improved} {
    set improved 0
    foreach key [lsort [dict keys $home]] {
        set now [dict get $home $key]
        foreach group [lsort [dict keys $spares]] {
            if {[dict get $taken $group] < 2 && [detour $key $group] < [detour $key $now]} {
                dict incr taken $now -1
                dict incr taken $group
                dict set home $key $group
                set now $group
                set improved 1
            }
        }
        foreach other [lsort [dict keys $home]] {
            set there [dict get $home $other]
            if {$there eq $now} continue
            set before [expr {max([detour $key $now], [detour $other $there])}]
            set after [expr {max([detour $key $there], [detour $other $now])}]
            if {$after < $before} {
                dict set home $key $there
                dict set home $other $now
                set now $there
                set improved 1
            }
        }
    }
}

set report [open $eco_dir/gate_points.txt w]
puts $report "# register slack_before_ps group gate detour_um, written by eco/spill_off/change.tcl"
set placed {}
foreach key [lsort [dict keys $home]] {
    set best [dict get $home $key]
    set detour [detour $key $best]
    dict set placed $key $best
    set flop [dict get $gated $key]
    set slot [lindex [dict get $free $best] 0]
    if {$slot eq ""} {
        error "change: group g$best has no free gate left for stage_a_spill_$key"
    }
    dict set free $best [lrange [dict get $free $best] 1 end]

    set d_pin [$flop findITerm D]
    set flag [$d_pin getNet]
    set gated_net [net_named "spill_off_d_$key"]
    set label "gate_stage_a_spill_$key"
    set nand_net [net_named "spill_off_n_$key"]
    if {$slot eq "nand2_inv_2"} {
        set cell [spare $best nand2_2]
        attach $cell A $flag $label
        attach $cell B $enable $label
        attach $cell Y $nand_net $label
        set cell [spare $best inv_2]
        attach $cell A $nand_net $label
        attach $cell Y $gated_net $label
    } else {
        set cell [spare $best oai21_2]
        attach $cell A1 $enable $label
        attach $cell A2 $enable $label
        attach $cell B $flag $label
        attach $cell Y $nand_net $label
        set cell [spare $best nor2_2]
        attach $cell A $nand_net $label
        attach $cell B $nand_net $label
        attach $cell Y $gated_net $label
    }
    attach $flop D $gated_net gated_register
    puts $report [format "stage_a_spill_%s %.1f g%s %s %s" $key [dict get $slack $key] $best $slot [um $detour]]
}
close $report

# The enable is a NAND of the six inverted threshold bits: NAND2 and OAI21 (both A inputs on one
# net) for pairs of bits, NOR2 and INV to join them and an OAI21 for the enable, which the
# group's BUFx4 drives to the sixteen gates

# Each threshold bit is taken from a net routed on M4 and below, so that routing it again leaves
# M5 and above as they are: the register's QN net, else the output of an inverter or buffer behind
# it. Two QN nets of release 1.1 reach M5. A bit taken in its true polarity gets an inverter, an
# XNOR2 with its other input left on the tie net.
set top_level [[[ord::get_db_tech] findLayer M4] getRoutingLevel]
proc wire_top_level {net} {
    set top 0
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $top
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set top [expr {max($top, [[$decoder getLayer] getRoutingLevel])}]
        } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
            set top [expr {max($top, [[[$decoder getTechVia] getTopLayer] getRoutingLevel])}]
        } elseif {$opcode == $odb::dbWireDecoder_VIA} {
            set top [expr {max($top, [[[$decoder getVia] getTopLayer] getRoutingLevel])}]
        }
    }
    return $top
}

proc threshold_source {bit} {
    set found {}
    set layer [list [list [[[dict get $::threshold $bit] findITerm QN] getNet] 1 0]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach entry $layer {
            lassign $entry net inverted
            if {[wire_top_level $net] <= $::top_level} {
                lappend found [list $net $inverted $depth [$net getITermCount]]
            }
            foreach iterm [$net getITerms] {
                set master [[$iterm getInst] getMaster]
                if {![$iterm isInputSignal] || ![regexp {^(INV|BUF)} [$master getName] -> kind]} continue
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
                    }
                }
            }
        }
        set layer $next
    }
    if {![llength $found]} {
        error "change: threshold bit $bit has no net on M4 and below within two buffers of its register"
    }
    # Nearest to the register first, then fewest pins to route again, then the QN polarity
    return [lrange [lindex [lsort -integer -index 2 [lsort -integer -index 3 [lsort -integer -decreasing -index 1 $found]]] 0] 0 1]
}

set spare_inverters [list [spare $first xnor2_2] [spare $second xnor2_2]]
proc threshold_net {bit} {
    lassign [threshold_source $bit] net inverted
    if {$inverted} {
        return $net
    }
    if {![llength $::spare_inverters]} {
        error "change: more than two threshold bits need an inverter"
    }
    set cell [lindex $::spare_inverters 0]
    set ::spare_inverters [lrange $::spare_inverters 1 end]
    set inverted_net [net_named "spill_off_bit_${bit}_n"]
    attach $cell A $net "enable_bit_${bit}_inverted"
    attach $cell Y $inverted_net "enable_bit_${bit}_inverted"
    return $inverted_net
}
foreach bit {0 1 2 3 4 5} {
    set bit_net($bit) [threshold_net $bit]
    puts "change: THRESH.spill\[$bit\] taken from [$bit_net($bit) getName]"
}

set any_01 [net_named spill_off_any_01]
set any_23 [net_named spill_off_any_23]
set any_45 [net_named spill_off_any_45]
set none_0123 [net_named spill_off_none_0123]
set none_45 [net_named spill_off_none_45]
set enable_local [net_named spill_off_enable_local]

set cell [spare $first nand2_2]
attach $cell A $bit_net(0) enable_bits_01
attach $cell B $bit_net(1) enable_bits_01
attach $cell Y $any_01 enable_bits_01
set cell [spare $first oai21_2]
attach $cell A1 $bit_net(2) enable_bits_23
attach $cell A2 $bit_net(2) enable_bits_23
attach $cell B $bit_net(3) enable_bits_23
attach $cell Y $any_23 enable_bits_23
set cell [spare $first nor2_2]
attach $cell A $any_01 enable_bits_0123
attach $cell B $any_23 enable_bits_0123
attach $cell Y $none_0123 enable_bits_0123
set cell [spare $second nand2_2]
attach $cell A $bit_net(4) enable_bits_45
attach $cell B $bit_net(5) enable_bits_45
attach $cell Y $any_45 enable_bits_45
set cell [spare $second inv_2]
attach $cell A $any_45 enable_bits_45_inverted
attach $cell Y $none_45 enable_bits_45_inverted
set cell [spare $second oai21_2]
attach $cell A1 $none_0123 enable
attach $cell A2 $none_0123 enable
attach $cell B $none_45 enable
attach $cell Y $enable_local enable
set cell [spare $second buf_1]
attach $cell A $enable_local enable_driver
attach $cell Y $enable enable_driver


# Used spares with what each now does
set used_count 0
set used_file [open $eco_dir/spares_used.txt w]
puts $used_file "# instance cell group function, written by eco/spill_off/change.tcl"
foreach name [lsort [dict keys $used]] {
    if {[regexp {^spare_g(\d+)_} $name -> group]} {
        set cell [[[$block findInst $name] getMaster] getName]
        puts $used_file "$name $cell g$group [dict get $used $name]"
        incr used_count
    }
}
close $used_file

# Old wiring of every net whose pins changed is removed, and the held-net router lays it again
set net_file [open $eco_dir/changed_nets.txt w]
puts $net_file "# nets whose pins changed, to be routed on M2 to M4; written by eco/spill_off/change.tcl"
foreach name [lsort [dict keys $nets_changed]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    puts $net_file $name
}
close $net_file

if {[dict size $placed] != 16} {
    error "change: [dict size $placed] of 16 flag registers found a free gate"
}
puts "change: enable in spare groups g$first and g$second, [dict size $placed] gated registers, $used_count spare cells used, [dict size $nets_changed] nets to route"

write_db $eco_dir/1_change.odb
write_def $eco_dir/1_change.def
write_verilog $eco_dir/1_change.v
