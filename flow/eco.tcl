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

    # The router can stop with DRT-1231 on a pin next to a new cell, on a net that the repair did not
    # touch (a flop's SE pin beside two new buffers). The nets of the pins that it names lose their
    # wires and the route runs again, three times at most.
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
    global_route -end_incremental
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
        global_route -end_incremental
        if {$cleared == 0} {
            break
        }
        puts "eco: $cleared nets with violations routed again"
        route_again $report
    }
}

write_db $::env(ECO_DB)
write_verilog [file rootname $::env(ECO_DB)].v
