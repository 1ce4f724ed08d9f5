source flow/libraries.tcl

# extraction drops the router's patches from the database in memory, so it runs in a session of its
# own that writes nothing but the parasitics
set database [expr {[info exists ::env(EXTRACT_DB)] ? $::env(EXTRACT_DB) : "$build/6_final.odb"}]
set spef [expr {[info exists ::env(EXTRACT_SPEF)] ? $::env(EXTRACT_SPEF) : "$build/views/$top.spef"}]

read_db $database
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
