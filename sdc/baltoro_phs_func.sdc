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

# Test pins
# Held at 0 in functional use
set_case_analysis 0 [get_ports test_mode]
if {![info exists ::flow_scan_free]} {
    # Held at 0 in functional use; the flow leaves it free so that shift paths get hold repair
    set_case_analysis 0 [get_ports scan_en]
}
# scan_in is ignored in functional use and reaches only scan inputs; scan_out is held at 0 there by test_mode
set_case_analysis 0 [get_ports scan_in*]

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

# Resets
# Both resets are asynchronous pins. They clear the reset synchronizers and gate the ready and valid
# outputs at once, so their paths are bounded by one clk period.
set_max_delay 1200 -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}]
# An asynchronous reset pin has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# Configuration crossing
# Every register path from clk to apb_clk is a synchronizer input, a synchronized reset or read data
# held stable under the four-phase handshake, so it is bounded by one clk period.
set_max_delay 1200 -ignore_clock_latency -from [all_registers -clock clk] -to [all_registers -clock apb_clk]
# Likewise from apb_clk to clk: the request, the APB reset and the held request payload
set_max_delay 1200 -ignore_clock_latency -from [all_registers -clock apb_clk] -to [all_registers -clock clk]
# The crossing from clk to apb_clk has no hold relation, the clocks being asynchronous
set_false_path -hold -from [all_registers -clock clk] -to [all_registers -clock apb_clk]
# Likewise from apb_clk to clk
set_false_path -hold -from [all_registers -clock apb_clk] -to [all_registers -clock clk]
