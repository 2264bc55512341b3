# Parasitics of the routed database, extracted in a session of their own: extraction drops the
# router's patches from the database in memory, so the session that times on them must not save it
source flow/libs.tcl
read_db build/flow/5_2_detail_route.odb

define_process_corner -ext_model_index 0 $kit_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef build/flow/5_2_detail_route.spef
