# clock report at one corner: insertion delay and skew at the registers, the spread of the
# registers on port paths, and each SRAM clock pin against the mean register arrival
#   CLOCK_DB     database with a built tree
#   CLOCK_CORNER SS, TT or FF
#   CLOCK_SPEF   parasitics of that database, or "estimate" before routing
#   CLOCK_OUT    report file
# exits non-zero when an SRAM misses the plan's lead or the banks spread too far

source flow/settings/platform.tcl
foreach name {CLOCK_DB CLOCK_CORNER CLOCK_SPEF CLOCK_OUT} {
  if {![info exists ::env($name)]} {
    puts "clock report: $name is not set"
    exit 2
  }
}
set corner $::env(CLOCK_CORNER)
set sram_lead_min 40.0
set bank_spread_max 30.0

source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [stdcell_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc constraints/evm_slice_func.sdc
set_propagated_clock [all_clocks]
if {$::env(CLOCK_SPEF) eq "estimate"} {
  # as the flow estimates the tree, on M5
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_spef $::env(CLOCK_SPEF)
}

proc stats {values} {
  set count [llength $values]
  if {$count == 0} {
    return {0 0 0 0}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set sorted [lsort -real $values]
  return [list $count [lindex $sorted 0] [expr {$sum / $count}] [lindex $sorted end]]
}

set block [ord::get_db_block]
set handle [open $::env(CLOCK_OUT) w]
puts $handle "corner $corner, parasitics $::env(CLOCK_SPEF)"
puts $handle [format "%-10s %-18s %7s %9s %9s %9s %9s" clock group pins min_ps mean_ps max_ps spread_ps]

set failed 0
foreach clock {clk_core clk_reg} {
  set late {}
  set early {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set register_pin($clock,[$inst getName]) $pin
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  if {[llength $late] == 0} {
    puts $handle "$clock has no register pins"
    set failed 1
    continue
  }
  lassign [stats $late] count low mean high
  set mean_late($clock) $mean
  puts $handle [format "%-10s %-18s %7d %9.1f %9.1f %9.1f %9.1f" $clock "registers late" $count $low $mean $high [expr {$high - $low}]]
  lassign [stats $early] count low mean high
  puts $handle [format "%-10s %-18s %7d %9.1f %9.1f %9.1f %9.1f" $clock "registers early" $count $low $mean $high [expr {$high - $low}]]
}

# every register on a path from or to the streams', the register port's and the scan chains' ports
# (the ECO stage's list, flow/settings/eco.tcl)
source flow/settings/eco.tcl
source flow/eco_port_clock.tcl
set port_registers [port_clock_registers $eco_port_clock_inputs $eco_port_clock_outputs]
foreach clock {clk_core clk_reg} {
  set late {}
  foreach inst [lsort -unique $port_registers] {
    # by the database's instance name: the timer's full names escape brackets otherwise
    if {[info exists register_pin($clock,[$inst getName])]} {
      lappend late [get_property $register_pin($clock,[$inst getName]) arrival_max_rise]
    }
  }
  lassign [stats $late] count low mean high
  puts $handle [format "%-10s %-18s %7d %9.1f %9.1f %9.1f %9.1f" $clock "port registers" $count $low $mean $high [expr {$high - $low}]]
  if {$count > 0} {
    puts $handle [format "%-10s %-18s %7s %9.1f %9s %9.1f" $clock "  from mean" "" [expr {$low - $mean_late($clock)}] "" [expr {$high - $mean_late($clock)}]]
  }
}

# SRAM clock pins
puts $handle ""
puts $handle [format "%-36s %9s %9s %9s" sram late_ps lead_ps verdict]
set banks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/clk] arrival_max_rise]
  set lead [expr {$mean_late(clk_core) - $arrival}]
  set verdict ok
  if {$lead < $sram_lead_min} {
    set verdict "MISS (lead under $sram_lead_min ps)"
    set failed 1
  }
  if {[string match u_idft.* [$inst getName]]} {
    lappend banks $arrival
  }
  puts $handle [format "%-36s %9.1f %9.1f  %s" [$inst getName] $arrival $lead $verdict]
}
lassign [stats $banks] count low mean high
set spread [expr {$high - $low}]
set verdict ok
if {$count == 0 || $spread > $bank_spread_max} {
  set verdict "MISS (over $bank_spread_max ps)"
  set failed 1
}
puts $handle [format "IDFT banks: %d pins, spread %.1f ps  %s" $count $spread $verdict]
puts $handle [expr {$failed ? "CLOCK REPORT: MISS" : "CLOCK REPORT: PASS"}]
close $handle
puts [read [open $::env(CLOCK_OUT)]]
exit $failed
