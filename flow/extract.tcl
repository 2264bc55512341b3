# Parasitics of a routed database, extracted in a session of their own: extraction drops the
# router's patches from the database in memory, so the session that times on them must not save it
source flow/libs.tcl
read_db $::env(ROUTED_DB)

define_process_corner -ext_model_index 0 $kit_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef [file rootname $::env(ROUTED_DB)].spef
