# baltoro_phs scan shift mode (ps, fF)
source /opt/signoff/sdc.tcl

# Shift clock on both clock ports
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Shift
# test_mode bypasses the reset synchronizers and holds the clock gates open to scan_en
set_case_analysis 1 [get_ports test_mode]
if {![info exists ::flow_scan_free]} {
    # Shift enable. OpenSTA passes no clock edge through a clock gate whose SE is held at 1,
    # so the flow leaves scan_en free.
    set_case_analysis 1 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk apb_clk rst_n apb_rst_n}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports * -filter "direction == input && name !~ *clk && name !~ *rst_n"]
set_load 5 [all_outputs]

# Ports of the clk domain, with chains 0 to 6
set clk_inputs [get_ports {in_valid in_desc* cmp_valid cmp_event* dsp_ready rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_outputs [get_ports {in_ready cmp_ready dsp_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]} -filter "direction == output"]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 2000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs

# Ports of the apb_clk domain, with chain 7; the scan enable reaches both domains
set apb_inputs [get_ports {apb_p* apb_rst_n scan_in[7]} -filter "direction == input"]
set apb_outputs [get_ports {apb_p* scan_out[7]} -filter "direction == output"]
set outside_apb [at_mean_arrival apb_clk]
set_input_delay {*}$outside_apb -max 2000 $apb_inputs
set_input_delay {*}$outside_apb -min 0 $apb_inputs
set_output_delay {*}$outside_apb -max 2000 $apb_outputs
set_output_delay {*}$outside_apb -min 0 $apb_outputs
set_input_delay {*}$outside_apb -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$outside_apb -min 0 -add_delay [get_ports scan_en]

# Configuration crossing
# The synchronizers, synchronized resets and held APB payload cross between the two shift clock
# trees, which are not balanced against each other. Each path from clk to apb_clk keeps the
# functional bound of one clk period.
set_max_delay 1200 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock apb_clk]
# Likewise from apb_clk to clk
set_max_delay 1200 -ignore_clock_latency -from [all_registers -clock apb_clk] -to [all_registers -clock clk]
# The crossing from clk to apb_clk has no hold relation between the two trees
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock apb_clk]
# Likewise from apb_clk to clk
set_false_path -hold -from [all_registers -clock apb_clk] -to [all_registers -clock clk]
