# baltoro_phs functional mode (ps, fF)
source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1200 [get_ports clk]
create_clock -name apb_clk -period 10000 [get_ports apb_clk]
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins held in functional use; the flow leaves the enable free so that shift paths get hold repair
if {![info exists ::flow_scan_free]} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {in_valid in_desc* cmp_valid cmp_event* dsp_ready}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {apb_p*} -filter "direction == input"]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {test_mode scan_en scan_in*}]
set_load 5 [get_ports {in_ready apb_prdata* apb_pready apb_pslverr scan_out*}]
set_load 10 [get_ports {cmp_ready dsp_valid dsp_desc* dsp_core* dsp_ctx* dsp_handler* dsp_window*}]

# Descriptor input, west edge
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 540 [get_ports {in_valid in_desc*}]
set_input_delay {*}$outside -min 0 [get_ports {in_valid in_desc*}]
set_output_delay {*}$outside -max 540 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Completion port and dispatch output, south edge
set_input_delay {*}$outside -max 600 [get_ports {cmp_valid cmp_event* dsp_ready}]
set_input_delay {*}$outside -min 0 [get_ports {cmp_valid cmp_event* dsp_ready}]
set_output_delay {*}$outside -max 660 [get_ports {cmp_ready dsp_valid dsp_desc* dsp_core* dsp_ctx* dsp_handler* dsp_window*}]
set_output_delay {*}$outside -min 0 [get_ports {cmp_ready dsp_valid dsp_desc* dsp_core* dsp_ctx* dsp_handler* dsp_window*}]

# APB4 target, north edge of the west arm
set outside_apb [at_mean_arrival apb_clk]
set_input_delay {*}$outside_apb -max 4000 [get_ports {apb_p*} -filter "direction == input"]
set_input_delay {*}$outside_apb -min 0 [get_ports {apb_p*} -filter "direction == input"]
set_output_delay {*}$outside_apb -max 4000 [get_ports {apb_p*} -filter "direction == output"]
set_output_delay {*}$outside_apb -min 0 [get_ports {apb_p*} -filter "direction == output"]

# Scan chain ends are idle in functional use. The chains 0 to 6 shift on clk and chain 7 on apb_clk,
# so each end is timed against its own clock with no outside budget.
set_input_delay {*}$outside -max 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$outside -max 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside_apb -max 0 [get_ports scan_in[7]]
set_input_delay {*}$outside_apb -min 0 [get_ports scan_in[7]]
set_output_delay {*}$outside_apb -max 0 [get_ports scan_out[7]]
set_output_delay {*}$outside_apb -min 0 [get_ports scan_out[7]]

# Resets
# Both resets are asynchronous pins. They clear the reset synchronizers and gate the ready and valid
# outputs at once, so their paths are bounded by one clk period and have no hold check.
set_max_delay 1200 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# Configuration crossing
# Every path between clk and apb_clk is a synchronizer input, a synchronized reset or APB payload held
# stable under the four-phase handshake. Each is bounded by one clk period, and has no hold check.
set_max_delay 1200 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock apb_clk]
set_max_delay 1200 -ignore_clock_latency -from [all_registers -clock apb_clk] -to [all_registers -clock clk]
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock apb_clk]
set_false_path -hold -from [all_registers -clock apb_clk] -to [all_registers -clock clk]
