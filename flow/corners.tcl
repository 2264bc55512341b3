# Liberty of the approved cells at SS and FF, for the stages from the clock tree on.
# The macros have a typical view only, which serves both corners under the SDC's macro derate.
source flow/settings.tcl
set_thread_count $threads

# The ECO rounds add the typical corner, which sign-off times for hold too
if {![info exists flow_corners]} {
    set flow_corners {ss ff}
}
define_corners {*}$flow_corners
foreach corner $flow_corners {
    set tag [string toupper $corner]
    foreach vt {LVT RVT SLVT} {
        foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_${vt}_${tag}_*.lib]] {
            read_liberty -corner $corner $lib
        }
    }
    read_liberty -corner $corner $kit_dir/lib/NLDM/fakeregfile_128x64.lib
    read_liberty -corner $corner $kit_dir/lib/NLDM/fakeram7_64x256.lib
}

# Cells kept out of mapping and repair, once a design is linked
proc dont_use_cells {} {
    set file [open $::lib_dir/dont_use.txt]
    set_dont_use [split [string trim [read $file]] "\n"]
    close $file
}

# Wire parasitics of the kit, with clock wires at the M5 values where the tree runs
proc wire_parasitics {} {
    source $::kit_dir/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    set_routing_layers -signal $::min_routing_layer-$::max_signal_layer -clock $::min_clock_layer-$::max_signal_layer
}

# Worst setup and hold slack and setup TNS at each corner, as one line each for the logs
proc timing_summary {stage} {
    foreach corner $::flow_corners {
        set scene [sta::find_scene $corner]
        set setup [sta::worst_slack_scene $scene max]
        set hold [sta::worst_slack_scene $scene min]
        set tns [sta::total_negative_slack_scene_cmd $scene max]
        puts [format "timing: %s %s setup %.1f ps, TNS %.1f ps, hold %.1f ps" $stage $corner \
            [sta::time_sta_ui $setup] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold]]
    }
}
