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

# In shift mode OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so the
# gated registers would drop out of the mean and of the choice of reference register. The shift
# constraints take the functional constraints' registers and mean at the same corner instead, as
# they come from the same tree. Sign-off, with its own views of the clock gates, chooses the same.
set arrival {}
set reference_pins {}
if {$mode eq "func"} {
  foreach clock {clk_core clk_reg} {
    dict set arrival $clock [mean_clock_arrival $clock]
  }
} else {
  set functional [open $views/${top}_func_$corner.sdc]
  while {[gets $functional line] >= 0} {
    regexp {^# mean clock arrival at the registers: clk_core ([0-9.]+) ps, clk_reg ([0-9.]+) ps} $line -> \
      core reg
    if {[regexp {^set_\w+_delay .*-clock \[get_clocks \{(\w+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> \
          clock pin]} {
      dict set reference_pins $clock $pin
    }
  }
  close $functional
  if {![info exists core] || [dict size $reference_pins] != 2} {
    error "$views/${top}_func_$corner.sdc gives no mean arrival or not both reference registers"
  }
  set arrival [dict create clk_core $core clk_reg $reg]
}
dict for {clock time} $arrival {
  puts [format "mean arrival %s %s %.1f ps" $corner $clock $time]
}

# The port budgets count from the clock pin of the register nearest the mean arrival, which
# sign-off's procedures find at each corner. write_sdc names that pin, so the constraints need
# none of those procedures and time the flat block as sign-off does.
set written $views/${top}_${mode}_$corner.sdc
write_sdc -no_timestamp $written.raw
set raw [open $written.raw]
set out [open $written w]
puts $out "# $mode mode at $corner, written by flow/view_sdc.tcl from constraints/${top}_$mode.sdc on the routed database"
puts $out [format "# mean clock arrival at the registers: clk_core %.1f ps, clk_reg %.1f ps" \
  [dict get $arrival clk_core] [dict get $arrival clk_reg]]
set referenced 0
while {[gets $raw line] >= 0} {
  if {[regexp {^\s*source\s} $line]} {
    error "$written.raw sources another file: $line"
  }
  if {[regexp {^set_\w+_delay .*-clock \[get_clocks \{(\w+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> \
        clock pin]} {
    if {[dict exists $reference_pins $clock]} {
      set line [string map [list "{$pin}" "{[dict get $reference_pins $clock]}"] $line]
    }
    incr referenced
  }
  puts $out $line
}
close $raw
close $out
file delete $written.raw
puts "port delays from a reference pin: $referenced"
if {$referenced == 0} {
  error "no port delay counts from the mean arrival in $mode mode"
}
