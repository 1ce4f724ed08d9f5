source flow/libraries.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl

read_db $build/$::env(FINISH_SOURCE).odb
set block [ord::get_db_block]

filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
