source flow/common.tcl

# Extraction drops the router's patches from the database in memory, so the
# routed database is extracted in a session of its own, which writes nothing
# but the SPEF that the ECO stage reads.
read_db $out/9_route.odb
read_libraries ss
set_rc
define_process_corner -ext_model_index 0 $platform_dir/rcx_patterns.rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/9_route.spef
write_seconds 9_extract
