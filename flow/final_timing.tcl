# Worst hold and setup of the final database as the ECO rounds time it: one mode, SS, TT and FF
# in one session, on the final extraction. Set beside sign-off's figures, it shows the gap that
# the ECO's hold margin has to cover.
set flow_corners {ss tt ff}
source flow/corners.tcl
read_db build/flow/6_final.odb

# Extraction ahead of the SDC, so that the port budgets refer to the same register as in sign-off
foreach corner $flow_corners {
    read_spef -corner $corner build/flow/6_final.spef
}
set flow_scan_free 1
set ::clock_tree_built 1
read_sdc sdc/baltoro_phs_$::env(FLOW_MODE).sdc
wire_parasitics
timing_summary "final $::env(FLOW_MODE)"

file mkdir build/flow/reports
set report build/flow/reports/final_hold_$::env(FLOW_MODE).txt
foreach corner $flow_corners {
    report_checks -path_delay min -scenes $corner -group_path_count 5 -format end -digits 1 >> $report
}
