# Placed timing at SS in one mode, and the checks that stop the flow
source flow/libs.tcl
read_db build/flow/3_4_spares.odb
source $kit_dir/setRC.tcl
set_routing_layers -signal $min_routing_layer-$max_signal_layer -clock $min_routing_layer-$max_signal_layer
estimate_parasitics -placement
set block [ord::get_db_block]
set failures {}

# Every constraint must match something
set mode $::env(FLOW_MODE)
if {$mode eq "shift"} {
    set flow_scan_free 1
}
sta::redirect_string_begin
read_sdc sdc/baltoro_phs_$mode.sdc
set messages [sta::redirect_string_end]
puts $messages
foreach line [split $messages "\n"] {
    if {[regexp {STA-(0366|0367|0368|0369|0370|0371)|not found} $line]} {
        lappend failures "constraint matches nothing: $line"
    }
}

# Timing
set report build/flow/reports/place_timing_$mode.txt
file mkdir [file dirname $report]
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report
report_checks -path_delay max -format end -group_path_count 50 -sort_by_slack -digits 1 >> $report
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/flow/reports/place_electrical_$mode.txt

# Unconstrained endpoints
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [sta::redirect_string_end]
puts $messages

# Spare flops have their clock pin tied off, so they are the only unclocked registers allowed
set unclocked 0
set spare_pins 0
foreach line [split [string trim $messages] "\n"] {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
        set unclocked $count
    } elseif {[regexp {^spare_g\d+_sdfh_\d+/CLK$} $line]} {
        incr spare_pins
    } else {
        lappend failures "check_setup is not clean: $line"
    }
}
if {$unclocked != $spare_pins} {
    lappend failures "check_setup: $unclocked unclocked register pins, of which $spare_pins are spare flop clocks"
}
puts "check_setup: $spare_pins spare flop clock pins unclocked"

# Macros: placed, inside the die, off the notch, apart from each other with their halos
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro [$inst getName] leaves the die"
    }
    foreach blockage [$block getBlockages] {
        set other [$blockage getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend failures "macro [$inst getName] overlaps a blockage"
        }
    }
    lappend macros $inst
}
foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}

# Supplies
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
        }
    }
}
if {$unconnected} {
    lappend failures "$unconnected supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "grid $net: $message"
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    exit 1
}
puts "placed design, $mode mode: constraints, endpoints, macros and supplies are clean"
