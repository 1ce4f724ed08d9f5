source flow/libraries.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl

read_db $build/$::env(FINISH_SOURCE).odb
set block [ord::get_db_block]

# a Verilog netlist cannot hold a cell and a net of one name (the tree stage of r11 and before named
# each SRAM clock tap's output net after the tap), so such a net takes a suffix
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    puts "finish: net [$net getName] renamed, as a cell has its name"
    $net rename "[$net getName]_net"
  }
}

filler_placement $filler_cells
global_connect
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
