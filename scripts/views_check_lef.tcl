source flow/settings/platform.tcl
source scripts/views_ports.tcl
set views $::env(VIEWS)
set failures 0

read_lef $tech_lef
read_lef $views/evm_slice.lef
set master [[ord::get_db] findMaster evm_slice]
if {$master eq "NULL"} {
  puts "FAIL no macro evm_slice in $views/evm_slice.lef"
  exit 1
}

# outline
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]
puts [format "macro evm_slice, class %s, %.3f x %.3f um" [$master getType] $width $height]
if {[$master getType] ne "BLOCK"} {
  fail "class [$master getType], not BLOCK"
}
if {$width <= 0 || $height <= 0} {
  fail "empty outline"
}

# pins against the netlist view, supplies on M9
set ports [netlist_ports $views/evm_slice.v]
set directions {input INPUT output OUTPUT inout INOUT}
set found {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes 0
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {$shapes == 0} {
    fail "pin $name has no shape"
  }
  if {$name in {VDD VSS}} {
    set use [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    if {[$mterm getSigType] ne $use || [lsort -unique $layers] ne "M9"} {
      fail "supply pin $name is [$mterm getSigType] on [lsort -unique $layers], not $use on M9"
    }
    dict set found $name 1
    continue
  }
  if {![dict exists $ports $name]} {
    fail "pin $name is not a port of the netlist view"
    continue
  }
  set expected [dict get $directions [dict get $ports $name]]
  if {[$mterm getIoType] ne $expected} {
    fail "pin $name is [$mterm getIoType], the netlist view says $expected"
  }
  dict set found $name 1
}
foreach name [concat [dict keys $ports] VDD VSS] {
  if {![dict exists $found $name]} {
    fail "port $name has no pin in the abstract"
  }
}
puts "pins: [dict size $found] in the abstract, [dict size $ports] signal ports in the netlist view"

set obstructions [llength [$master getObstructions]]
puts "obstructions: $obstructions"
if {$obstructions == 0} {
  fail "no obstruction"
}

if {$failures} {
  puts "lef: $failures failed"
  exit 1
}
puts "lef: pass"
