# hand-off views at one corner a session, since with several corners loaded the fast view takes
# the slow clock-to-output and hides hold misses at the top
source flow/settings/platform.tcl
set top evm_slice
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set views $build/views

source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [stdcell_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $build/6_final.odb
read_spef $views/$top.spef

# the view's constraints have no driving cell, which would count into every arc
set ::clock_tree_built 1
read_sdc constraints/evm_slice_view.sdc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${top}_$corner $views/${top}_$corner.lib

if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog $views/$top.v
}
