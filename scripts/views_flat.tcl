# flat timing of one slice from its netlist, parasitics and constraints views, as the top would read them
source flow/settings/platform.tcl
set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]

foreach lib [concat [stdcell_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_verilog $views/evm_slice.v
link_design evm_slice
read_spef $views/evm_slice_$corner.spef
read_sdc $views/evm_slice_${mode}_$corner.sdc

proc worst_of {side through ports} {
  set worst ""
  foreach path [find_timing_paths -path_delay $side $through [get_ports $ports]] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.1f $worst]}]
}
foreach {interface through ports} {
  capture_in -from {cap_tdata[*] cap_tvalid cap_tlast cap_tuser}
  capture_ready -to {cap_tready}
  result_out -to {res_tdata[*] res_tvalid res_tlast res_tuser[*]}
  result_ready -from {res_tready}
  register_in -from {rp_req rp_we rp_addr[*] rp_wdata[*]}
  register_out -to {rp_rdata[*] rp_ack rp_irq}
  reset -from {rst_core_n rst_reg_n}
} {
  puts "slack $mode $corner $interface setup [worst_of max $through $ports] hold [worst_of min $through $ports]"
}
puts [format "slack %s %s setup %.1f ps hold %.1f ps" $mode $corner [worst_slack -max] [worst_slack -min]]
