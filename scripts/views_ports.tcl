# every port bit of the netlist view and its direction, from the module header that write_verilog puts first
proc netlist_ports {netlist} {
  set ports {}
  set file [open $netlist]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {![regexp {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+);} $line -> direction high low name]} continue
    if {$high eq ""} {
      dict set ports $name $direction
      continue
    }
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      dict set ports "$name\[$bit\]" $direction
    }
  }
  close $file
  return $ports
}

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}
