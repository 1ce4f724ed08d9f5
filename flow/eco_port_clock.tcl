# Clock arrival of the registers on the block's port paths, trimmed on the routed database.
#
# Sign-off holds every register on a port path to within a window of the clock's mean register
# arrival at every corner (the specification's port skew), since the top's port budgets count from
# that mean. The tree stage balances on a placement estimate of the clock wires, which reads a long
# branch short: on r29's routed database the register u_res_if.slot_empty, clocked at the block's
# east edge through a balance buffer and two repeaters 130 um from its cluster's leaf, came 57.3 ps
# after the mean at SS (the window is 50 ps), against +2.6 ps on the tree stage's estimate.
#
# port_clock_trim takes each clk_core register on a port path whose arrival on the session's
# parasitics lies more than $late ps after the mean, and takes out balance buffers (the tree
# stage's padding, named $prefix*) above it, lowest first, while it stays late: a buffer is taken
# out only when its output net drives one cell, at most $max_sinks register pins are below it, and
# none of them comes more than $late ps before the mean without the buffer's own delay (its output
# latency less its input latency) at any corner. Its loads join its input net, and the buffer and its output
# net are removed; the ECO stage then routes the changed nets again, as for any cell whose
# connections changed. Latencies are counted as the port budgets count them, midway between early
# and late at each corner (the sign-off's SDC helpers, which the constraints source). A register
# that stays late is reported and left to sign-off. Returns the list of removed buffers.

proc port_clock_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]}]
}

proc port_clock_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# every register clock pin below a tree cell's output, through buffers, inverters and clock gates
proc port_clock_sinks {inst} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    set net [port_clock_output_net $cell]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[port_clock_tree_cell $load]} {
        lappend queue $load
      } elseif {![[$load getMaster] isBlock]} {
        lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc port_clock_registers {inputs outputs} {
  set insts {}
  set pins [concat [get_fanout -from [get_ports $inputs] -endpoints_only -flat] \
              [get_fanin -to [get_ports $outputs] -startpoints_only -flat]]
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL"} {
      continue
    }
    set inst [$db_pin getInst]
    if {![regexp {^(SDF|DFF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    dict set insts [$inst getName] $inst
  }
  return [dict values $insts]
}

# {corner ps} of a pin's clock latency for one clock, midway between early and late as the port
# budgets count it (the sign-off's SDC helpers, sourced by the constraints)
proc port_clock_latency {pin_name clock} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    set edge rise
  }
  set found [::clock_arrival::at_vertex $vertex $edge]
  if {![dict exists $found $clock]} {
    return {}
  }
  return [dict map {corner seconds} [dict get $found $clock] {expr {$seconds * 1e12}}]
}

proc port_clock_trim {block clock inputs outputs late max_sinks prefix report} {
  lassign [::clock_arrival::measure $clock] name pins means
  set means [dict map {corner seconds} $means {expr {$seconds * 1e12}}]
  set removed {}
  set handle [open $report w]
  puts $handle "mean $clock latency (ps, midway between early and late): $means"
  puts $handle "registers on port paths more than $late ps after it at some corner:"
  set registers [port_clock_registers $inputs $outputs]
  set flagged 0
  set left 0
  set worst_after -1e9
  foreach inst $registers {
    set latency [port_clock_latency [$inst getName]/CLK $clock]
    if {$latency eq ""} {
      continue
    }
    set offsets [dict map {corner value} $latency {expr {$value - [dict get $means $corner]}}]
    set worst [tcl::mathfunc::max {*}[dict values $offsets]]
    if {$worst <= $late} {
      set worst_after [expr {max($worst_after, $worst)}]
      continue
    }
    incr flagged
    # up the tree from the register's clock net, to the first cell that is not a buffer
    set chain {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      lappend chain $driver
      set net [[$driver findITerm A] getNet]
    }
    foreach buffer $chain {
      if {$worst <= $late} {
        break
      }
      if {![string match $prefix* [$buffer getName]]} {
        continue
      }
      set out_net [port_clock_output_net $buffer]
      if {[llength [$out_net getITerms]] != 2} {
        continue
      }
      set sinks [port_clock_sinks $buffer]
      if {[llength $sinks] == 0 || [llength $sinks] > $max_sinks} {
        continue
      }
      # the buffer's own delay at each corner; without it, no register below it may come more than
      # $late ps before the mean
      set output [port_clock_latency [$buffer getName]/Y $clock]
      set input [port_clock_latency [$buffer getName]/A $clock]
      set delay [dict map {corner value} $output {expr {$value - [dict get $input $corner]}}]
      set early 0
      foreach sink $sinks {
        dict for {corner value} [port_clock_latency $sink $clock] {
          if {$value - [dict get $delay $corner] < [dict get $means $corner] - $late} {
            set early 1
          }
        }
      }
      if {$early} {
        continue
      }
      set in_net [[$buffer findITerm A] getNet]
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $buffer} {
          $iterm disconnect
          $iterm connect $in_net
        }
      }
      set buffer_name [$buffer getName]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $out_net
      lappend removed $buffer_name
      set offsets [dict map {corner value} $offsets {expr {$value - [dict get $delay $corner]}}]
      set worst [tcl::mathfunc::max {*}[dict values $offsets]]
      puts $handle [format "  %-50s removed %s (%s ps), %d register pins below it" [$inst getName] $buffer_name \
                      [dict map {corner value} $delay {format %.1f $value}] [llength $sinks]]
    }
    set worst_after [expr {max($worst_after, $worst)}]
    if {$worst > $late} {
      incr left
    }
    puts $handle [format "  %-50s %s ps from the mean, about %s after%s" [$inst getName] \
                    [dict map {corner value} $latency {format %+.1f [expr {$value - [dict get $means $corner]}]}] \
                    [dict map {corner value} $offsets {format %+.1f $value}] [expr {$worst > $late ? " (left late)" : ""}]]
  }
  puts $handle [format "registers on port paths %d, late %d, balance buffers removed %d, left late %d, latest after %.1f ps" \
                  [llength $registers] $flagged [llength $removed] $left $worst_after]
  close $handle
  return $removed
}
