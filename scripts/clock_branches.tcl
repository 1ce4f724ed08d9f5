# clk_core register arrivals by the chain of clock gates above each register, at SS with the
# flow's placement estimate of the tree (M5): the tree's balance between gated and free branches
#   CLOCK_DB   database with a built tree
#   CLOCK_OUT  report file
# prints the arrival histogram (25 ps bins), the registers at each depth of gating, and each chain's
# count, mean, earliest and latest arrival, latest first

source flow/settings/platform.tcl
foreach name {CLOCK_DB CLOCK_OUT} {
  if {![info exists ::env($name)]} {
    puts "clock branches: $name is not set"
    exit 2
  }
}
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [stdcell_libs SS] $macro_libs] {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc constraints/evm_slice_func.sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set rows {}
foreach pin [all_registers -clock clk_core -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getInst] isBlock]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    puts "clock branches: [get_full_name $pin] has no clock arrival"
    exit 1
  }
  set chain {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend chain [$inst getName]
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  lappend rows [list $arrival [llength $chain] $chain]
}
if {[llength $rows] == 0} {
  puts "clock branches: no clk_core register read"
  exit 1
}

set out [open $::env(CLOCK_OUT) w]
puts $out "clk_core registers: [llength $rows]"
puts $out "arrival histogram (ps, 25 ps bins)"
foreach row $rows {
  dict incr histogram [expr {int(floor([lindex $row 0] / 25.0)) * 25}]
}
foreach bin [lsort -integer [dict keys $histogram]] {
  puts $out [format "  %5d %6d" $bin [dict get $histogram $bin]]
}
puts $out "registers by depth of gating"
foreach row $rows {
  dict incr depths [lindex $row 1]
}
foreach depth [lsort -integer [dict keys $depths]] {
  puts $out [format "  %d %6d" $depth [dict get $depths $depth]]
}
puts $out "chains of gates: registers, mean, earliest, latest (ps)"
foreach row $rows {
  dict lappend by_chain [lindex $row 2] [lindex $row 0]
}
set lines {}
dict for {chain arrivals} $by_chain {
  set sum 0.0
  foreach value $arrivals {
    set sum [expr {$sum + $value}]
  }
  lappend lines [list [expr {$sum / [llength $arrivals]}] [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {$chain eq "" ? "(free)" : $chain}]]
}
foreach line [lsort -real -decreasing -index 0 $lines] {
  lassign $line mean count earliest latest chain
  puts $out [format "  %6d %7.1f %7.1f %7.1f  %s" $count $mean $earliest $latest $chain]
}
close $out
puts "clock branches: [llength $rows] registers written to $::env(CLOCK_OUT)"
