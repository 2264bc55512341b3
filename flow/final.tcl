# Final database, DEF and netlist; extracted timing at SS and FF, and the grid's own static drop
source flow/corners.tcl
read_db build/flow/5_4_fill.odb

write_db build/flow/6_final.odb
write_def build/flow/6_final.def
write_verilog build/flow/6_final.v

# Functional mode as sign-off reads it, scan enable held, on the extraction read ahead of the SDC
source $kit_dir/setRC.tcl
define_process_corner -ext_model_index 0 $kit_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef build/flow/6_final.spef
read_spef -corner ss build/flow/6_final.spef
read_spef -corner ff build/flow/6_final.spef
set ::clock_tree_built 1
read_sdc sdc/baltoro_phs_func.sdc
timing_summary final

file mkdir build/flow/reports
set report build/flow/reports/final_timing_func.txt
report_checks -path_delay max -scenes ss -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -scenes ff -group_path_count 10 -sort_by_slack -digits 1 >> $report
report_checks -path_delay min -scenes ss -group_path_count 3 -digits 1 >> $report
report_clock_skew -setup -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/flow/reports/final_electrical_func.txt

# Static drop at SS with the macro powers of the specification; the kit gives M8 and M9 no resistance,
# so they take the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set macro_mw {fakeregfile_128x64 3.0 fakeram7_64x256 4.0}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $macro_mw $master]} {
        set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}] -corner ss
    }
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner ss -voltage_file build/flow/reports/ir_$net.csv
}
