# Well taps; rows are cut around the macro halos and short pieces are dropped, so no row stays tapless.
# Taps come before the grid, so that the rails follow rows that already stop at the halos: a rail
# along a macro's edge shorts to the macro's M2 obstruction.
source flow/libs.tcl
read_db build/flow/2_1_floorplan.odb

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um
global_connect

write_db build/flow/2_2_taps.odb
