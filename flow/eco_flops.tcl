# New flops of a functional ECO: each takes the clock leaf of the nearest register that shares its
# clock in the new netlist, and joins the shortest scan chain after that chain's nearest flop, so
# that chain lengths stay within one flop of each other. Sourced by flow/eco_functional.tcl once the
# new cells are placed.

proc is_scan_flop {inst} {
  global scan_flop_base
  return [string match $scan_flop_base* [[$inst getMaster] getName]]
}

# loads on a net that lead to the next scan input, through buffers and the lockup latch
proc scan_next {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst]} {
      if {$pin eq "SI"} {
        lappend found [list $iterm $inst]
      }
      continue
    }
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|DLL)} $master] && $pin in {A D}} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          foreach next [scan_next [$out getNet]] {
            lappend found [list $iterm [lindex $next 1]]
          }
        }
      }
    } elseif {[llength [$net getBTerms]] > 0} {
      continue
    }
  }
  # the chain's end: its scan_out port, reached through the port buffer
  if {[llength $found] == 0} {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            foreach bterm [[$out getNet] getBTerms] {
              if {[string match scan_out* [$bterm getName]]} {
                lappend found [list $iterm ""]
              }
            }
          }
        }
      }
    }
  }
  return $found
}

proc trace_chains {} {
  global block scan_chains chain_members chain_of
  array unset chain_members
  array unset chain_of
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while {1} {
      set next [scan_next $net]
      set flop ""
      foreach entry $next {
        if {[lindex $entry 1] ne ""} {
          set flop [lindex $entry 1]
        }
      }
      if {$flop eq ""} {
        break
      }
      lappend members $flop
      set chain_of([$flop getName]) $chain
      set net [[$flop findITerm QN] getNet]
      if {[llength $members] > 100000} {
        error "eco_functional: scan chain $chain does not end"
      }
    }
    set chain_members($chain) $members
  }
}

# chains as the database has them, one for each scan input
set scan_chains 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]]} {
    incr scan_chains
  }
}

if {[llength $flops] > 0} {
  trace_chains
  set chain_report_before {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend chain_report_before [llength $chain_members($chain)]
  }
  puts "eco_functional: scan chain lengths before [join $chain_report_before { }]"
}

foreach inst $flops {
  lassign [centre $inst] x y

  # clock leaf
  set best ""
  set best_distance 0
  foreach name $flop_siblings([$inst getName]) {
    set sibling [$block findInst $name]
    if {$sibling eq "NULL"} {
      continue
    }
    lassign [centre $sibling] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sibling
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco_functional: no register beside [$inst getName] in the database"
  }
  set leaf [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  touch $leaf
  puts "eco_functional: [$inst getName] on the clock leaf [$leaf getName] of [$best getName]"

  # scan: after the nearest flop of any shortest chain
  set shortest_length ""
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [llength $chain_members($chain)]
    if {$shortest_length eq "" || $length < $shortest_length} {
      set shortest_length $length
    }
  }
  set candidates {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {[llength $chain_members($chain)] == $shortest_length} {
      lappend candidates {*}$chain_members($chain)
    }
  }

  # only a link straight from one flop to the next: a buffer or lockup latch on the way may also
  # drive functional loads, and the lockup latch must stay at its place in the chain. A synchronizer
  # stage keeps its successor, so that no crossing gains a scan path into another register
  set ranked {}
  foreach member $candidates {
    lassign [centre $member] mx my
    lappend ranked [list [expr {abs($mx - $x) + abs($my - $y)}] $member]
  }
  set after ""
  foreach entry [lsort -integer -index 0 $ranked] {
    set member [lindex $entry 1]
    if {[string match *sync* [$member getName]]} {
      continue
    }
    set successors [scan_next [[$member findITerm QN] getNet]]
    if {[llength $successors] == 1 && [lindex $successors 0 1] ne ""
        && [[lindex $successors 0 0] getInst] eq [lindex $successors 0 1]} {
      set after $member
      break
    }
  }
  if {$after eq ""} {
    error "eco_functional: no shortest scan chain has a direct link for [$inst getName]"
  }
  set shortest $chain_of([$after getName])
  set scan_net [[$after findITerm QN] getNet]
  set out [[$inst findITerm QN] getNet]
  if {$out eq "NULL"} {
    set out [odb::dbNet_create $block "[$inst getName]_scan"]
    [$inst findITerm QN] connect $out
  }
  set successor [lindex $successors 0 0]
  $successor disconnect
  $successor connect $out
  [$inst findITerm SI] connect $scan_net
  [$inst findITerm SE] connect [[$after findITerm SE] getNet]
  touch $scan_net
  touch $out
  touch [[$after findITerm SE] getNet]
  set position [lsearch -exact $chain_members($shortest) $after]
  set chain_members($shortest) [linsert $chain_members($shortest) [expr {$position + 1}] $inst]
  set chain_of([$inst getName]) $shortest
  puts "eco_functional: [$inst getName] in scan chain $shortest after [$after getName]"
}

# chain report as the scan stage writes it
if {[llength $flops] > 0} {
  trace_chains
  set handle [open $reports/scan_chains.txt w]
  puts $handle "chain flops first last"
  set lengths {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members $chain_members($chain)
    lappend lengths [llength $members]
    puts $handle "$chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  }
  set lockup [$block findInst scan_lockup_[expr {$scan_chains - 1}]]
  if {$lockup ne "NULL"} {
    set lockup_in [[$lockup findITerm D] getNet]
    foreach iterm [$lockup_in getITerms] {
      if {[$iterm isOutputSignal]} {
        puts $handle "lockup [$lockup getName] after [[$iterm getInst] getName]"
      }
    }
  }
  close $handle
  puts "eco_functional: scan chain lengths after [join $lengths { }]"
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "eco_functional: scan chain lengths differ by more than one flop"
  }
}
