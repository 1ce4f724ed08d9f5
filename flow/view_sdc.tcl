# one mode's constraints at one corner, standalone
source flow/settings/platform.tcl
set top evm_slice
set build $::env(BUILD_DIR)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $build/views

source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [stdcell_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $build/6_final.odb
read_spef $views/$top.spef

set ::clock_tree_built 1
read_sdc constraints/${top}_$mode.sdc

# Mean clock arrival at the registers. OpenSTA passes no rising edge through a clock gate whose
# SE is held at 1, so in shift mode the gated registers would drop out of the mean. It is taken
# with the test inputs free instead, which gives the functional mode's figure on the same tree.
set test_inputs [get_ports {scan_en test_mode}]
if {$mode eq "shift"} {
  unset_case_analysis $test_inputs
}
set arrival {}
foreach clock {clk_core clk_reg} {
  dict set arrival $clock [mean_clock_arrival $clock]
  puts [format "mean arrival %s %s %.1f ps" $corner $clock [dict get $arrival $clock]]
}
if {$mode eq "shift"} {
  set_case_analysis 1 $test_inputs
}

# The mode's port budgets count from the clock pin of a register near the mean arrival, found by
# sign-off's procedures. The written delays count from the clock's edge at the slice's pin instead,
# so the mean arrival is added to each input delay and taken from each output delay.
set written $views/${top}_${mode}_$corner.sdc
write_sdc -no_timestamp $written.raw
set raw [open $written.raw]
set out [open $written w]
puts $out "# $mode mode at $corner, written by flow/view_sdc.tcl from constraints/${top}_$mode.sdc on the routed database"
puts $out [format "# mean clock arrival at the registers: clk_core %.1f ps, clk_reg %.1f ps" \
  [dict get $arrival clk_core] [dict get $arrival clk_reg]]
puts $out "# port delays count from the clock's edge at the slice's pin, each budget moved by that arrival"
set moved 0
set reference {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\](.*) -reference_pin \[get_pins \{[^\}]+\}\](.*)$}
while {[gets $raw line] >= 0} {
  if {[regexp $reference $line -> direction delay clock before after]} {
    set shift [dict get $arrival $clock]
    set delay [expr {$direction eq "input" ? $delay + $shift : $delay - $shift}]
    set line [format {set_%s_delay %.4f -clock [get_clocks {%s}]%s%s} $direction $delay $clock $before $after]
    incr moved
  }
  if {[string match *reference_pin* $line] || [regexp {^\s*source\s} $line]} {
    error "$written.raw: line not made standalone: $line"
  }
  puts $out $line
}
close $raw
close $out
file delete $written.raw
puts "port delays moved by the mean arrival: $moved"
if {$moved == 0} {
  error "no port delay counted from a reference pin in $mode mode"
}
