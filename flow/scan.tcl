# Scan chains stitched by clock gate, then by location: 16 chains, balanced to one flop. The clk_core
# flops of one gate are kept together and ordered nearest-first, so that a shift hop stays on one
# leaf of the tree wherever it can; the groups follow west to east and the chains cut that sequence.
# In r19 the chains ran through stripes by location alone, and half the shift hops crossed from one
# gate's branch to another's, where the derated, unshared tree paths left them short of hold.
# The clk_reg flops lead chain 15 and hand over to clk_core through a lockup latch.

set block [ord::get_db_block]
set db [ord::get_db]

proc clock_source {net} {
  # the port that clocks a net, and the clock gates on the way to it, nearest first
  set gates {}
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gates]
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
        lappend gates [$inst getName]
        set next [[$inst findITerm CLK] getNet]
      } else {
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq "" || $next eq "NULL"} {
      return [list "" $gates]
    }
    set net $next
  }
  return [list "" $gates]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_first {items x y} {
  # items {x y inst}: a path from (x, y) that goes each time to the nearest item left
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance -1
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] x y inst
    lappend order $inst
    set items [lreplace $items $best $best]
  }
  return $order
}

# flops by clock, and the clk_core flops by the gates above them
set core_flops {}
set reg_flops {}
set gate_groups [dict create]
foreach inst [$block getInsts] {
  if {![string match $scan_flop_base* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] root gates
  switch -- $root {
    clk_core {
      lappend core_flops $inst
      dict lappend gate_groups [join $gates ,] [concat [centre $inst] [list $inst]]
    }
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

# gate groups west to east by their centre, each nearest-first from where the last one ended,
# then cut into the chains in turn
set keyed {}
dict for {key items} $gate_groups {
  set sum 0
  foreach item $items {
    incr sum [lindex $item 0]
  }
  lappend keyed [list [expr {$sum / [llength $items]}] $key]
}
set sequence {}
set here {0 0}
foreach entry [lsort -integer -index 0 $keyed] {
  set group [nearest_first [dict get $gate_groups [lindex $entry 1]] {*}$here]
  set here [centre [lindex $group end]]
  lappend sequence {*}$group
}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set quota [expr {$length($chain) - ($chain == $reg_chain ? [llength $reg_flops] : 0)}]
  set order($chain) [lrange $sequence $start [expr {$start + $quota - 1}]]
  incr start $quota
}
puts "scan: [dict size $gate_groups] clock gate groups"

# clk_reg flops nearest-first from the chain's scan_in pin
set pin_box [[$block findBTerm "scan_in\[$reg_chain\]"] getBBox]
set items {}
foreach inst $reg_flops {
  lappend items [concat [centre $inst] [list $inst]]
}
set reg_order [nearest_first $items [$pin_box xMin] [$pin_box yMin]]

# no chain ends on a synchronizer's first stage, which would leave its input free in shift, and no
# clk_reg flop before the lockup latch is one, since the latch would then load the stage beside its
# second (r29's sign-off failed its crossings check on u_rp_if.u_irq_sync.stage1 there)
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [lindex $order($chain) end]
  if {[string match $sync_first_stage [$last getName]]} {
    set order($chain) [concat [lrange $order($chain) 0 end-2] [list $last [lindex $order($chain) end-1]]]
  }
}
if {[string match $sync_first_stage [[lindex $reg_order end] getName]]} {
  set reg_order [concat [lrange $reg_order 0 end-2] [list [lindex $reg_order end] [lindex $reg_order end-1]]]
}

proc port_buffer {block db name} {
  set inst [odb::dbInst_create $block [$db findMaster $::scan_port_buffer] $name]
  return $inst
}

proc place_near {inst x y} {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A hop longer than this gets a buffer beside the flop that launches it, so that the long wire
# loads the buffer and not the flop's output, which also drives logic. In a trial without them,
# hops of up to 237 um between gate groups loaded IDFT flops on setup paths, and setup TNS after
# the tree's repair fell from -1.35 to -2.73 ns.
set hop_buffer_length 20
set hop_buffer_cell BUFx4_ASAP7_75t_L
set hop_buffers 0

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
  set previous ""
  foreach inst $members {
    if {$inst eq "LOCKUP"} {
      set previous ""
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
    if {$previous ne ""} {
      lassign [centre $previous] x0 y0
      lassign [centre $inst] x1 y1
      if {abs($x1 - $x0) + abs($y1 - $y0) > $hop_buffer_length * [$block getDbUnitsPerMicron]} {
        set buffer [odb::dbInst_create $block [$db findMaster $hop_buffer_cell] scan_hop_buffer_$hop_buffers]
        place_near $buffer $x0 $y0
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block scan_hop_net_$hop_buffers]
        [$buffer findITerm Y] connect $net
        incr hop_buffers
      }
    }
    [$inst findITerm SI] connect $net
    set out [[$inst findITerm QN] getNet]
    set previous $inst
    if {$out eq "NULL"} {
      set out [odb::dbNet_create $block scan_chain_${chain}_$position]
      [$inst findITerm QN] connect $out
      set previous ""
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
puts "scan: stitched $total flops, chains of $base to [expr {$base + ($extra > 0)}], $hop_buffers hops over $hop_buffer_length um buffered"
