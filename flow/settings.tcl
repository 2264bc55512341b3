# Flow settings of baltoro_phs, by stage; the stage scripts and the placed-design check read them

# Every tool; make passes FLOW_THREADS, and results repeat exactly only at one thread count
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set lib_dir build/flow/lib
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set clock_period_ps 1200

# Synthesis
set synth_vt L
set abc_delay_ps 1000

# Floorplan
set start_utilization 0.53
set frozen_die_width_um 188.352
set aspect_ratio 1.4
set notch_width_fraction 0.40
set notch_height_fraction 0.45
set core_margin_um 1.08
set macro_halo_um 2.0
set hold_channel_um 3.0

# Grid straps on M5, shared by the grid and by the macro placement, which keeps a strap pair in each channel
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 5.4
set m5_strap_offset 0.3
set site asap7sc7p5t

# Routing layers
set min_signal_layer M1
set min_routing_layer M2
set max_signal_layer M7
set supply_pin_layers {M8 M9}

# Scan
set scan_chains 8

# Placement
set place_density 0.62
# Descriptor input registers: their column's distance east of the context macros' halo
set input_register_gap_um 2.0
set clock_chains {clk {0 1 2 3 4 5 6} apb_clk {7}}
# NAND5xp2 has its output strip 9 nm from its edge, so a via on that strip comes 17 nm from a
# neighbour's pin, under M1's 18 nm spacing; the router held both such abutments of one layout for 60
# passes. The legalizer keeps a free site on each side of it.
set padded_cells NAND5xp2_*

# Clock tree
set clock_wire_layer M5
# A macro clock pin loads its clock gate with 25 fF, on which the ICGx1 of synthesis gave up to 292 ps
# of slew at SS
set macro_clock_gate ICGx5_ASAP7_75t_L
set min_clock_layer M4

# Global and detailed routing
set route_layer_adjustment 0.25
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Spare cells, a group on each square of the pitch; squares with many control-unit registers get two
set spare_cells {INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L NAND2xp5_ASAP7_75t_L NAND2xp5_ASAP7_75t_L NOR2xp67_ASAP7_75t_L NOR2xp67_ASAP7_75t_L AOI21xp5_ASAP7_75t_L OAI21xp5_ASAP7_75t_L OAI21xp5_ASAP7_75t_L OAI22xp5_ASAP7_75t_L AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L XNOR2xp5_ASAP7_75t_L XNOR2xp5_ASAP7_75t_L SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set spare_pitch_um 24.0
set spare_dense_units {u_ctx_update u_core_select u_dispatch u_pending}
set spare_dense_flops 100
set spare_macro_clearance_um 1.0
set spare_max_distance_um 58.0
