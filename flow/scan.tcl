# scan chains stitched by location: 16 chains, balanced to one flop, each running north from its
# scan_in pin in the west half of its stripe and back south in the east half; the clk_reg flops lead
# chain 15 and hand over to clk_core through a lockup latch

set block [ord::get_db_block]
set db [ord::get_db]

proc clock_root {net} {
  # the port that clocks a net, through clock gates and buffers
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set next [[$inst findITerm CLK] getNet]
      } else {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return ""
    }
    set net $next
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# flops by clock
set core_flops {}
set reg_flops {}
foreach inst [$block getInsts] {
  if {![string match $scan_flop_base* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  switch -- $root {
    clk_core {lappend core_flops $inst}
    clk_reg {lappend reg_flops $inst}
    default {error "scan: [$inst getName] is clocked from '$root', neither clk_core nor clk_reg"}
  }
}
set total [expr {[llength $core_flops] + [llength $reg_flops]}]
set chains $scan_chains
set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]
puts "scan: [llength $core_flops] clk_core flops, [llength $reg_flops] clk_reg flops, $chains chains"

# chain lengths differ by at most one; clk_core flops of the last chain fill what clk_reg leaves
for {set chain 0} {$chain < $chains} {incr chain} {
  set length($chain) [expr {$base + ($chain < $extra ? 1 : 0)}]
}
set reg_chain [expr {$chains - 1}]
if {[llength $reg_flops] >= $length($reg_chain)} {
  error "scan: [llength $reg_flops] clk_reg flops do not fit one chain of $length($reg_chain)"
}

# stripes west to east by flop count
set keyed {}
foreach inst $core_flops {
  lassign [centre $inst] x y
  lappend keyed [list $x $y $inst]
}
set keyed [lsort -integer -index 0 $keyed]
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set quota [expr {$length($chain) - ($chain == $reg_chain ? [llength $reg_flops] : 0)}]
  set stripe [lrange $keyed $start [expr {$start + $quota - 1}]]
  incr start $quota
  set half [expr {[llength $stripe] / 2}]
  set up [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
  set order($chain) {}
  foreach item [concat $up $down] {
    lappend order($chain) [lindex $item 2]
  }
}

# clk_reg flops nearest-first from the chain's scan_in pin
set pin_box [[$block findBTerm "scan_in\[$reg_chain\]"] getBBox]
set here [list [$pin_box xMin] [$pin_box yMin]]
set left $reg_flops
set reg_order {}
while {[llength $left] > 0} {
  set best -1
  set best_distance 0
  set index 0
  foreach inst $left {
    lassign [centre $inst] x y
    set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set inst [lindex $left $best]
  lappend reg_order $inst
  set here [centre $inst]
  set left [lreplace $left $best $best]
}

# no chain ends on a synchronizer's first stage, which would leave its input free in shift
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [lindex $order($chain) end]
  if {[string match $sync_first_stage [$last getName]]} {
    set order($chain) [concat [lrange $order($chain) 0 end-2] [list $last [lindex $order($chain) end-1]]]
  }
}

proc port_buffer {block db name} {
  set inst [odb::dbInst_create $block [$db findMaster $::scan_port_buffer] $name]
  return $inst
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# stitch
set lockup ""
for {set chain 0} {$chain < $chains} {incr chain} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set in_box [$in_port getBBox]
  set out_box [$out_port getBBox]

  # input buffer at the pin
  set buffer [port_buffer $block $db scan_in_buffer_$chain]
  place_near $buffer [$in_box xMin] [expr {[$in_box yMax] + 1000}]
  [$buffer findITerm A] connect [$in_port getNet]
  set net [odb::dbNet_create $block scan_chain_${chain}_in]
  [$buffer findITerm Y] connect $net

  set members $order($chain)
  if {$chain == $reg_chain} {
    set members [concat $reg_order [list LOCKUP] $members]
  }
  set position 0
  foreach inst $members {
    if {$inst eq "LOCKUP"} {
      set last_reg [lindex $reg_order end]
      set lockup [odb::dbInst_create $block [$db findMaster $scan_lockup_cell] scan_lockup_$chain]
      lassign [centre $last_reg] x y
      place_near $lockup $x $y
      [$lockup findITerm D] connect $net
      [$lockup findITerm CLK] connect [[$last_reg findITerm CLK] getNet]
      set net [odb::dbNet_create $block scan_chain_${chain}_lockup]
      [$lockup findITerm Q] connect $net
      continue
    }
    [$inst findITerm SI] connect $net
    set out [[$inst findITerm QN] getNet]
    if {$out eq "NULL"} {
      set out [odb::dbNet_create $block scan_chain_${chain}_$position]
      [$inst findITerm QN] connect $out
    }
    set net $out
    incr position
  }

  # output: the port's own buffer if placement gave it one, else a new one
  set port_net [$out_port getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set out_buffer [$driver getInst]
    set old [[$out_buffer findITerm A] getNet]
    [$out_buffer findITerm A] disconnect
    if {$old ne "NULL" && [llength [$old getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
      odb::dbNet_destroy $old
    }
  } else {
    if {$driver ne ""} {
      $driver disconnect
      if {[llength [[$driver getInst] getITerms]] > 0 && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        set tie [$driver getInst]
        set used 0
        foreach iterm [$tie getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
          }
        }
        if {!$used} {
          odb::dbInst_destroy $tie
        }
      }
    }
    set out_buffer [port_buffer $block $db scan_out_buffer_$chain]
    place_near $out_buffer [$out_box xMin] [expr {[$out_box yMax] + 1000}]
    [$out_buffer findITerm Y] connect $port_net
  }
  [$out_buffer findITerm A] connect $net
  set chain_length($chain) [expr {[llength $members] - ($chain == $reg_chain ? 1 : 0)}]
}

# summary for the reports
set handle [open $reports/scan_chains.txt w]
puts $handle "chain flops first last"
for {set chain 0} {$chain < $chains} {incr chain} {
  set members $order($chain)
  if {$chain == $reg_chain} {
    set members [concat $reg_order $members]
  }
  puts $handle "$chain $chain_length($chain) [[lindex $members 0] getName] [[lindex $members end] getName]"
}
puts $handle "lockup [$lockup getName] after [[lindex $reg_order end] getName]"
close $handle
puts "scan: stitched $total flops, chains of $base to [expr {$base + ($extra > 0)}]"
