# Scan chains stitched by placement: eight chains, each within one clock domain
source flow/libs.tcl
read_db build/flow/3_1_global_place.odb

set block [ord::get_db_block]

# Clock port behind a clock pin, through buffers, inverters and clock gates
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

# Scan flops by domain, and the first stages of synchronizers: a flop whose D comes straight from
# another domain's flop must not end a chain, or scan_out would hang on a synchronizer's first stage
set flops {}
set domain_of {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    dict set domain_of [$inst getName] $domain
    dict lappend flops $domain $inst
}
set first_stages {}
dict for {domain insts} $flops {
    foreach inst $insts {
        set net [[$inst findITerm D] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set source [[$iterm getInst] getName]
            if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne $domain} {
                dict set first_stages [$inst getName] 1
            }
        }
    }
}

set test_mode [[$block findBTerm test_mode] getNet]
set and_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]

# Order by a serpentine over rows of flops 10 um tall, then cut into chains of equal length
set band [expr {10 * [$block getDbUnitsPerMicron]}]
set chain_file [open build/flow/scan_chains.txt w]
puts $chain_file "# chain domain scan_in scan_out length, then one flop a line from scan_in to scan_out."
puts $chain_file "# Each SI takes the previous flop's QN, so values invert at every stage; scan_out is the last QN AND test_mode."
dict for {domain chains} $clock_chains {
    if {![dict exists $flops $domain]} {
        error "scan: no scan flop in domain $domain"
    }
    set keyed {}
    foreach inst [dict get $flops $domain] {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend ordered [lindex $item 2]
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

        set previous [[$block findBTerm scan_in\[$chain\]] getNet]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block [$inst getName]_scan]
                [$inst findITerm QN] connect $previous
            }
        }

        # The chain's last QN drives scan_out through an AND with test_mode, in place of the tie that
        # synthesis left on it, so that scan_out stays 0 in functional use as in the RTL
        set port [$block findBTerm scan_out\[$chain\]]
        set tied [$port getNet]
        set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
        [$gate findITerm A] connect $previous
        [$gate findITerm B] connect $test_mode
        set gated [odb::dbNet_create $block scan_out_gated_$chain]
        [$gate findITerm Y] connect $gated
        set pin_box [[lindex [$port getBPins] 0] getBBox]
        $gate setLocation [$pin_box xMin] [expr {[$pin_box yMin] - 2000}]
        $gate setPlacementStatus PLACED
        $port connect $gated
        foreach iterm [$tied getITerms] {
            set inst [$iterm getInst]
            $iterm disconnect
            if {[string match BUF* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }

        puts $chain_file "chain $chain $domain scan_in\[$chain\] scan_out\[$chain\] [llength $members]"
        foreach inst $members {
            puts $chain_file [$inst getName]
        }
        puts "scan: chain $chain on $domain, [llength $members] flops"
    }
}
close $chain_file

# Ties that fed only the scan outputs
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set output [lindex [$inst getITerms] 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [$output getNet]
    if {$net eq "NULL"} {
        odb::dbInst_destroy $inst
    } elseif {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

write_db build/flow/3_2_scan_stitch.odb
