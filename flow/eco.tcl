# Last repairs on the routed database, timed on extracted parasitics; a database that meets timing passes unchanged.
# Two rounds run in the functional mode, since the nets that the first routes again can come out slower
# than estimated, and a third in the shift mode, whose scan-in hold paths the functional mode does not time.
set flow_corners {ss tt ff}
source flow/corners.tcl
set routed $::env(ROUTED_DB)
read_db $routed
dont_use_cells
# Hold buffers serve hold repair only: as wire or slew buffers each one costs about 50 ps of setup
set_dont_use [get_lib_cells */HB*]

# The SDC's port budgets take the register nearest the mean clock arrival as it stands when the SDC
# is read. Read before the extraction, it picked that register on bare wires, and input-port hold read
# 4 to 5 ps better than in sign-off, which reads its extraction first.
foreach corner $flow_corners {
    read_spef -corner $corner [file rootname $routed].spef
}
set flow_scan_free 1
set ::clock_tree_built 1
read_sdc sdc/baltoro_phs_$::env(ECO_MODE).sdc
wire_parasitics
timing_summary "[file tail [file rootname $routed]] $::env(ECO_MODE)"

# The repair times its changed nets on estimated wires, which read 19 ps better than their extraction
# after the incremental route, so setup keeps 20 ps.
# Hold keeps 10 ps here, as at global route: a larger margin than there puts thousands of
# endpoints under it, and the repair then runs for tens of minutes.
set hold_margin 10
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# Slew is repaired to 5% under the limit, but a round starts only for a pin within 1% of it: a round
# that only adds slew margin routes nets again, and one such round cost 17 ps of setup
set slew_margin_pct 5
set slew_trigger_pct 1
set slew_slack_pct [expr {100.0 * [sta::max_slew_check_slack_limit]}]
set slew_over [sta::max_slew_violation_count]
set figures [format "setup %.1f ps, hold %.1f ps, slew %d pins over and %.1f%% worst margin" \
    $setup $hold $slew_over $slew_slack_pct]
if {$setup >= 0 && $hold >= $hold_margin && $slew_slack_pct >= $slew_trigger_pct} {
    puts "eco: $figures on the routed database, nothing repaired"
} else {
    # Pins and places of every net, to find the nets whose wiring the repair invalidates.
    # A swap between threshold voltages keeps every pin shape, so the cell's name counts without its Vt.
    proc net_shapes {} {
        set found {}
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            set pins {}
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set footprint [regsub {_(L|R|SL)$} [[$inst getMaster] getName] {}]
                lappend pins [$inst getName]/[[$iterm getMTerm] getName]/$footprint/[$inst getLocation]/[$inst getOrient]
            }
            dict set found [$net getName] [lsort $pins]
        }
        return $found
    }
    set before [net_shapes]

    # A flop's SE and SI pins have an M2 strap, and the router may end an M2 wire on it. Where such an
    # end lies on a gcell line, a fresh routing session puts the pin in the worker on that side while
    # its access points lie in the next one, and stops with DRT-1231 (an SE pin of an unchanged flop,
    # on a net of 5_2_detail_route.odb that no repair touched). Those nets lose their wires and are
    # routed again.
    proc clear_pin_stubs {} {
        set block [ord::get_db_block]
        set grid [$block getGCellGrid]
        set lines_x {}
        set lines_y {}
        foreach x [$grid getGridX] {
            dict set lines_x $x 1
        }
        foreach y [$grid getGridY] {
            dict set lines_y $y 1
        }

        # M2 pin shapes of each master
        set straps {}
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                foreach mterm [$master getMTerms] {
                    foreach mpin [$mterm getMPins] {
                        foreach box [$mpin getGeometry] {
                            set layer [$box getTechLayer]
                            if {$layer ne "NULL" && [$layer getName] eq "M2"} {
                                dict lappend straps [$master getName] [$mterm getName] \
                                    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                            }
                        }
                    }
                }
            }
        }

        # The same shapes placed, by net
        set shapes {}
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![dict exists $straps [$master getName]]} continue
            lassign [$inst getLocation] x0 y0
            set orient [$inst getOrient]
            foreach {term rect} [dict get $straps [$master getName]] {
                set net [[$inst findITerm $term] getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
                lassign $rect x1 y1 x2 y2
                if {$orient in {MY R180}} {
                    lassign [list [expr {[$master getWidth] - $x2}] [expr {[$master getWidth] - $x1}]] x1 x2
                }
                if {$orient in {MX R180}} {
                    lassign [list [expr {[$master getHeight] - $y2}] [expr {[$master getHeight] - $y1}]] y1 y2
                }
                dict lappend shapes [$net getName] [list [expr {$x0 + $x1}] [expr {$y0 + $y1}] [expr {$x0 + $x2}] [expr {$y0 + $y2}]]
            }
        }

        # M2 wire points without a via, on a gcell line and on the net's own strap
        set decoder [odb::dbWireDecoder]
        set cleared 0
        dict for {name rects} $shapes {
            set net [$block findNet $name]
            set wire [$net getWire]
            $decoder begin $wire
            set layer ""
            set ends {}
            set vias {}
            while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
                if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
                    set layer [[$decoder getLayer] getName]
                } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                    if {$layer eq "M2"} {
                        lappend ends [lrange [$decoder getPoint] 0 1]
                    }
                } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
                    dict set vias [lrange [$decoder getPoint] 0 1] 1
                    set layer [[$decoder getLayer] getName]
                }
            }
            set stub 0
            foreach point $ends {
                lassign $point x y
                if {[dict exists $vias $point] || !([dict exists $lines_x $x] || [dict exists $lines_y $y])} continue
                foreach rect $rects {
                    lassign $rect x1 y1 x2 y2
                    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
                        set stub 1
                    }
                }
            }
            if {$stub} {
                odb::dbWire_destroy $wire
                incr cleared
            }
        }
        return $cleared
    }

    # Should the router still stop with DRT-1231, the nets of the pins that it names lose their wires
    # and the route runs again, three times at most. The failed route has taken every wire out of the
    # database, so a retry is a full route.
    proc route_again {report} {
        for {set attempt 1} {$attempt <= 3} {incr attempt} {
            utl::teeStringBegin
            set failed [catch {detailed_route -output_drc $report -droute_end_iter 16 -verbose 1} message]
            set log [utl::teeStringEnd]
            if {!$failed} {
                return
            }
            set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
            if {![string match *DRT-1231* $message] || ![llength $pins]} {
                error $message
            }
            global_route -start_incremental
            set cleared {}
            foreach {line pin} $pins {
                set split [string last / $pin]
                set name [string range $pin 0 [expr {$split - 1}]]
                set inst [[ord::get_db_block] findInst $name]
                if {$inst eq "NULL"} {
                    set inst [[ord::get_db_block] findInst [string map {\\ {}} $name]]
                }
                if {$inst eq "NULL"} {
                    error "eco: DRT-1231 names $pin, which is not in the database"
                }
                set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
                if {$net ne "NULL" && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    lappend cleared [$net getName]
                }
            }
            global_route -end_incremental
            puts "eco: DRT-1231 on [expr {[llength $pins] / 2}] pins, wires of [llength $cleared] nets destroyed ([join $cleared {, }]), routed again"
        }
        error "eco: detailed routing stopped with DRT-1231 three times"
    }

    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental
    repair_design -slew_margin $slew_margin_pct -cap_margin 5
    # Buffer removal stays off: a removed buffer whose loads were all within one or two gcells stopped
    # the second round with RSZ-0074 (no global route from the driver to its ten loads)
    repair_timing -setup -setup_margin 20 -skip_buffer_removal
    unset_dont_use [get_lib_cells */HB*]
    repair_timing -hold -hold_margin $hold_margin
    global_connect

    # Cells that the repair left alone keep their places, so that only new and resized cells move
    # and few nets lose their wiring; if that cannot be legalized, every cell may move
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
                && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    set_placement_padding -masters [lsort -unique [lmap cell [get_lib_cells */$padded_cells] {get_property $cell name}]] -left 1 -right 1
    if {[catch {detailed_placement} message]} {
        puts "eco: placement with [llength $held] cells held failed ($message), so every cell may move"
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
        set held {}
        detailed_placement
    }
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set rerouted 0
    dict for {name pins} [net_shapes] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set net [[ord::get_db_block] findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr rerouted
        }
    }
    set stubs [clear_pin_stubs]
    global_route -end_incremental
    puts "eco: $stubs nets with a wire end on a pin strap at a gcell line routed again"
    set report build/flow/reports/[file tail [file rootname $::env(ECO_DB)]]_drc.rpt
    route_again $report
    puts "eco: $figures before the repair; $rerouted nets routed again"

    # The router can hold on to a few violations for many passes (one M3 spacing for 23 passes).
    # The nets in each violation lose their wires and are routed again from scratch, twice at most.
    for {set attempt 1} {$attempt <= 2} {incr attempt} {
        set file [open $report]
        set nets [lsort -unique [regexp -all -inline {net:[^ \t\n]+} [read $file]]]
        close $file
        global_route -start_incremental
        set cleared 0
        foreach source $nets {
            set net [[ord::get_db_block] findNet [string map {\\ {}} [string range $source 4 end]]]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        set stubs [expr {$cleared > 0 ? [clear_pin_stubs] : 0}]
        global_route -end_incremental
        if {$cleared == 0} {
            break
        }
        puts "eco: $cleared nets with violations and $stubs with a wire end on a pin strap at a gcell line routed again"
        route_again $report
    }
}

write_db $::env(ECO_DB)
write_verilog [file rootname $::env(ECO_DB)].v
