# Filler cells in every row, around the taps
source flow/libs.tcl
read_db build/flow/5_3_eco.odb

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db build/flow/5_4_fill.odb
