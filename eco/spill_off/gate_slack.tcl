# Setup and hold slack at the D pins of the gated registers, before the change on release 1.1's
# database and after it on the changed one, each on its own extraction, the worst of SS and FF
set flow_corners {ss ff}
source flow/corners.tcl
set database $::env(GATE_SLACK_DB)
read_db $database.odb
foreach corner $flow_corners {
    read_spef -corner $corner $database.spef
}
set ::clock_tree_built 1
read_sdc sdc/baltoro_phs_func.sdc

set file [open $::env(GATE_SLACK_OUT) w]
puts $file "# register setup_ps hold_ps, the worst of SS and FF, on $database.odb, written by eco/spill_off/gate_slack.tcl"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getInsts]] {
    if {![regexp {^u_core_select\.stage_a_spill_(plain|after_hit)\\\[(\d)\\\]} [$inst getName] -> kind bit]} continue
    set pin [sta::find_pin "[$inst getName]/D"]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    puts $file [format "stage_a_spill_%s_%s %.1f %.1f" $kind $bit $setup $hold]
}
close $file
timing_summary "gate slack"
