source flow/settings/platform.tcl
source scripts/views_ports.tcl
set views $::env(VIEWS)
set corner $::env(VIEW_CORNER)
set failures 0

# the model and the driver cell that the budgets assume
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_220122.lib.gz
if {[catch {read_liberty $views/evm_slice_$corner.lib} message]} {
  puts "FAIL $views/evm_slice_$corner.lib does not read: $message"
  exit 1
}
if {[get_lib_cells -quiet evm_slice_$corner/evm_slice] eq ""} {
  puts "FAIL no cell evm_slice in library evm_slice_$corner"
  exit 1
}

# insertion delay of each clock in the timing view, the rising edge's shortest and longest path
set model [open $views/evm_slice_$corner.lib]
set text [read $model]
close $model
foreach clock {clk_core clk_reg} {
  set start [string first "pin(\"$clock\")" $text]
  set block [string range $text $start [string first "pin(" $text [expr {$start + 1}]]]
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $side]
    if {$start < 0 || ![regexp $pattern $block -> latency]} {
      puts "FAIL $clock has no ${side}_clock_tree_path"
      exit 1
    }
    set insertion($side) $latency
  }
  puts [format "insertion %s %s min %.1f max %.1f ps" $corner $clock $insertion(min) $insertion(max)]
}

# the budgets count from the mean arrival at the slice's registers, which the constraints view states
set constraints [open $views/evm_slice_func_$corner.sdc]
set header [read $constraints 1000]
close $constraints
if {![regexp {mean clock arrival at the registers: clk_core ([0-9.]+) ps, clk_reg ([0-9.]+) ps} $header -> \
      slice_arrival(clk_core) slice_arrival(clk_reg)]} {
  puts "FAIL $views/evm_slice_func_$corner.sdc states no mean clock arrival"
  exit 1
}
puts "mean arrival $corner clk_core $slice_arrival(clk_core) ps clk_reg $slice_arrival(clk_reg) ps"

read_verilog tests/cases/four_slice/four_slice.v
if {[catch {link_design four_slice} message]} {
  puts "FAIL four_slice does not link: $message"
  exit 1
}

# every port of the netlist view is a pin of the model, in the same direction
set ports [netlist_ports $views/evm_slice.v]
foreach slice {slice_0 slice_1 slice_2 slice_3} {
  foreach {name direction} $ports {
    set pin [get_pins -quiet $slice/$name]
    if {$pin eq ""} {
      fail "$slice/$name: no pin in the model"
    } elseif {[get_property $pin direction] ne $direction} {
      fail "$slice/$name is [get_property $pin direction] in the model, $direction in the netlist view"
    }
  }
}
puts "ports: [dict size $ports] on each of 4 slices"
if {$failures} {
  puts "timing $corner: $failures failed"
  exit 1
}

read_sdc tests/cases/four_slice/four_slice_func.sdc

# a port that no timed path reaches has lost its arcs; the record's two top bits are zero and
# driven by tie cells, so they have none
set constant_outputs {res_tdata[126] res_tdata[127]}
set untimed {}
foreach {name direction} $ports {
  if {![regexp {^(cap|res|rp)_} $name] || $name in $constant_outputs} continue
  if {![llength [find_timing_paths -path_delay max -through [get_pins slice_0/$name]]]} {
    lappend untimed $name
  }
}
if {[llength $untimed]} {
  fail "[llength $untimed] stream or register ports have no timed path: [lrange $untimed 0 9]"
}

report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# worst slack of each interface on all four slices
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
  capture_in -from {cap_tdata[*] cap_tvalid[*] cap_tlast[*] cap_tuser[*]}
  capture_ready -to {cap_tready[*]}
  result_out -to {res_tdata[*] res_tvalid[*] res_tlast[*] res_tuser[*]}
  result_ready -from {res_tready[*]}
  register_in -from {rp_req[*] rp_we[*] rp_addr[*] rp_wdata[*]}
  register_out -to {rp_rdata[*] rp_ack[*] rp_irq[*]}
  reset -from {rst_core_n rst_reg_n}
} {
  puts "slack $corner $interface setup [worst_of max $through $ports] hold [worst_of min $through $ports]"
}
puts [format "slack %s setup %.1f ps hold %.1f ps" $corner [worst_slack -max] [worst_slack -min]]
puts [format "tns %s setup %.1f ps hold %.1f ps" $corner [total_negative_slack -max] [total_negative_slack -min]]

if {$failures} {
  puts "timing $corner: $failures failed"
  exit 1
}
puts "timing $corner: pass"
