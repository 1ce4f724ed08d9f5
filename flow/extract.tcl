source flow/libraries.tcl

read_db $build/6_final.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/views/$top.spef
