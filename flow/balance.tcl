# Latency balancing of the built clk_core tree by its timed arrivals, sourced by the tree stage
# after clock_tree_synthesis (whose own balancing is off) and before the SRAMs join the tree.
#
# Each register's clock pin is a sink. Going down from the clock port, every branch (a clock
# gate's or a buffer's input, or the registers that one net drives directly) needs
#     target - (latest arrival under it) - (delay already added above it)
# of extra delay; a chain of buffers of about $balance_step ps each is put in front of the branch
# for the whole steps of that need, highest in the tree first, so that a branch padded as a whole
# is not padded again below. The target is the latest sink arrival of the unpadded tree, and at
# least $balance_target_margin after its latest register. The first round counts a buffer at the
# set step, which is on the long side so as not to overshoot; each later round is timed again,
# counts a buffer as the chains already in measure it, and adds where a branch is still more than
# half a step short.
#
# SRAM clock pins count as sinks whose arrival is taken a lead later than it is, so that they come
# that far ahead of the registers. The lead is counted at the slow corner, and must hold at the
# fast corner too, where a chain buffer's delay shrinks to about $balance_ratio of its slow value
# and a wire's does not. Each round therefore takes, for every SRAM pin i with slow and fast leads
# L_slow and L_fast over the register mean,
#     $sram_clock_lead_fast / ratio + L_slow - L_fast / ratio
# which is the slow lead that leaves $sram_clock_lead_fast ps at the fast corner once the pin and
# the registers are padded, and counts the largest of these and $sram_clock_lead for every SRAM
# pin, so that the banks stay together. Where that lead would make an SRAM pin the latest sink of
# the unpadded tree, the first round lowers the fast lead towards $sram_clock_lead_fast_min.
# A branch that clocks SRAMs alone gets a chain of balance buffers and up to two trim buffers
# ($balance_trim_buffer, about two thirds of a step), so that its length is set to about a third
# of a step, and nothing below it, and a branch with SRAMs and registers under it is padded by whole
# steps rounded down, which leaves the rest to the branches below.
#
# Needs: $block, $db, $balance_buffer, $balance_step, $balance_rounds, $balance_ratio,
# $balance_trim_buffer, $balance_trim_step, $sram_clock_lead, $sram_clock_lead_fast and
# $sram_clock_lead_fast_min.
# Optional: $balance_sram_lead (the slow lead counted for SRAM pins at least, $sram_clock_lead
# unless set), $balance_parasitics (the estimate_parasitics option, -placement
# unless set), $balance_prefix (the new buffers' names, clock_balance unless set),
# $balance_target_margin (0 unless set) and a procedure
# balance_after_round, called after each round that added buffers (the global-route stage
# legalises and routes them there before the next round is timed).

if {![info exists balance_parasitics]} {
  set balance_parasitics -placement
}
if {![info exists balance_prefix]} {
  set balance_prefix clock_balance
}
if {![info exists balance_sram_lead]} {
  set balance_sram_lead $sram_clock_lead
}
if {![info exists balance_target_margin]} {
  set balance_target_margin 0
}

proc balance_is_register {inst} {
  if {[$inst isBlock]} {
    return 1
  }
  set master [[$inst getMaster] getName]
  return [expr {![string match ICG* $master] && [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master]}]
}

proc balance_is_tree_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match ICG* $master] || [string match BUF* $master] || [string match INV* $master]}]
}

proc balance_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc balance_clock_input {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# latest register arrival under each net, by net id, and each register pin's arrival
proc balance_measure {net} {
  global balance_latest balance_arrival balance_sram_only balance_has_sram
  set latest -1e9
  set sram_only 1
  set has_sram 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[balance_is_register $inst]} {
      if {[info exists balance_arrival([$iterm getId])]} {
        set latest [expr {max($latest, $balance_arrival([$iterm getId]))}]
        if {[$inst isBlock]} {
          set has_sram 1
        } else {
          set sram_only 0
        }
      }
    } elseif {[balance_is_tree_cell $inst] && [$iterm getId] == [[balance_clock_input $inst] getId]} {
      set out [balance_output_net $inst]
      if {$out ne "NULL"} {
        set latest [expr {max($latest, [balance_measure $out])}]
        set sram_only [expr {$sram_only && $balance_sram_only([$out getId])}]
        set has_sram [expr {$has_sram || $balance_has_sram([$out getId])}]
      }
    }
  }
  set balance_latest([$net getId]) $latest
  set balance_sram_only([$net getId]) $sram_only
  set balance_has_sram([$net getId]) $has_sram
  return $latest
}

# chain buffers and trim buffers for an SRAM branch's need: the first round stays at or under
# the need, the later ones come nearest to it
proc balance_pick {need} {
  global balance_step balance_trim_step balance_round_up
  set best {0 0}
  set best_error [expr {abs($need)}]
  for {set trims 0} {$trims <= 2} {incr trims} {
    set rest [expr {$need - $trims * $balance_trim_step}]
    foreach count [list [expr {int(floor($rest / $balance_step))}] [expr {int(ceil($rest / $balance_step))}]] {
      if {$count < 0} {
        continue
      }
      set total [expr {$count * $balance_step + $trims * $balance_trim_step}]
      if {$balance_round_up == 0.0 && $total > $need} {
        continue
      }
      if {abs($need - $total) < $best_error} {
        set best [list $count $trims]
        set best_error [expr {abs($need - $total)}]
      }
    }
  }
  return $best
}

# a chain of count buffers between source and the given input pins, placed at the pins' centre
proc balance_chain {source iterms count {trims 0}} {
  global block db balance_buffer balance_trim_buffer balance_index balance_added balance_prefix
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [$box xMin]
    incr y [$box yMin]
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set net $source
  for {set i 0} {$i < $count + $trims} {incr i} {
    set master [$db findMaster [expr {$i < $count ? $balance_buffer : $balance_trim_buffer}]]
    set buffer [odb::dbInst_create $block $master ${balance_prefix}_$balance_index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${balance_prefix}_net_$balance_index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    incr balance_index
    incr balance_added
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc balance_visit {net added} {
  global balance_latest balance_arrival balance_target balance_step balance_trim_step balance_round_up
  global balance_sram_only balance_has_sram
  set registers {}
  set latest_register -1e9
  set branches {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[balance_is_register $inst]} {
      if {[info exists balance_arrival([$iterm getId])]} {
        lappend registers $iterm
        set latest_register [expr {max($latest_register, $balance_arrival([$iterm getId]))}]
      }
    } elseif {[balance_is_tree_cell $inst] && [$iterm getId] == [[balance_clock_input $inst] getId]} {
      set out [balance_output_net $inst]
      if {$out ne "NULL" && [info exists balance_latest([$out getId])] && $balance_latest([$out getId]) > -1e8} {
        lappend branches [list $iterm $out]
      }
    }
  }
  if {[llength $registers] > 0 && [llength $branches] > 0} {
    set count [expr {int(floor(($balance_target - $latest_register - $added) / $balance_step + $balance_round_up))}]
    if {$count >= 1} {
      balance_chain $net $registers $count
    }
  } elseif {[llength $registers] > 0} {
    # a net of registers alone was padded as a whole by its parent
  }
  foreach branch $branches {
    lassign $branch iterm out
    set need [expr {$balance_target - $balance_latest([$out getId]) - $added}]
    if {$balance_sram_only([$out getId])} {
      lassign [balance_pick $need] count trims
    } elseif {$balance_has_sram([$out getId])} {
      # rounded down, so that an SRAM pin is not pushed past its lead from above
      set count [expr {int(floor($need / $balance_step))}]
      set trims 0
    } else {
      set count [expr {int(floor($need / $balance_step + $balance_round_up))}]
      set trims 0
    }
    set below $added
    if {$count + $trims >= 1} {
      balance_chain $net [list $iterm] $count $trims
      set below [expr {$added + $count * $balance_step + $trims * $balance_trim_step}]
    }
    # Nothing is added below a branch of SRAMs alone, so that SRAMs behind one tap keep one chain.
    # A first run of the shared IDFT bank tap put trim buffers in front of four of the 16 gate
    # copies for a rest of under half a step, and those banks came 14 ps after the others.
    if {!$balance_sram_only([$out getId])} {
      balance_visit $out $below
    }
  }
}

set balance_index 0
set clock_net [$block findNet clk_core]
if {$clock_net eq "NULL"} {
  error "balance: no net clk_core"
}
for {set round 0} {$round < $balance_rounds} {incr round} {
  estimate_parasitics $balance_parasitics

  # the step, the trim step and the fast corner's ratio as the chains of the rounds before measure them
  if {$round > 0} {
    set balance_slow(chain) 0.0
    set balance_fast(chain) 0.0
    set balance_count(chain) 0
    set balance_slow(trim) 0.0
    set balance_count(trim) 0
    foreach inst [$block getInsts] {
      if {![string match ${balance_prefix}_* [$inst getName]]} {
        continue
      }
      set kind [expr {[[$inst getMaster] getName] eq $balance_trim_buffer ? "trim" : "chain"}]
      set in [get_pins [$inst getName]/A]
      set out [get_pins [$inst getName]/Y]
      set slow [expr {[get_property $out arrival_max_rise] - [get_property $in arrival_max_rise]}]
      set fast [expr {[get_property $out arrival_min_rise] - [get_property $in arrival_min_rise]}]
      if {abs($slow) < 1e6 && abs($fast) < 1e6} {
        set balance_slow($kind) [expr {$balance_slow($kind) + $slow}]
        if {$kind eq "chain"} {
          set balance_fast(chain) [expr {$balance_fast(chain) + $fast}]
        }
        incr balance_count($kind)
      }
    }
    if {$balance_count(chain) > 0} {
      set balance_step [expr {$balance_slow(chain) / $balance_count(chain)}]
      set balance_ratio [expr {$balance_fast(chain) / $balance_slow(chain)}]
    }
    if {$balance_count(trim) > 0} {
      set balance_trim_step [expr {$balance_slow(trim) / $balance_count(trim)}]
    }
    puts [format "balance: a chain buffer measures %.1f ps over %d buffers (%.2f of it at the fast corner), a trim buffer %.1f ps over %d" \
      $balance_step $balance_count(chain) $balance_ratio $balance_trim_step $balance_count(trim)]
  }

  # slow arrivals are the late ones of the slow corner, fast arrivals the early ones of the fast corner
  array unset balance_latest
  array unset balance_arrival
  array unset balance_pin
  array unset sram_slow
  array unset sram_fast
  set balance_slow(registers) 0.0
  set balance_fast(registers) 0.0
  set balance_count(registers) 0
  foreach pin [all_registers -clock clk_core -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set fast [get_property $pin arrival_min_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6 && abs($fast) < 1e6} {
      set iterm [sta::sta_to_db_pin $pin]
      if {[[$iterm getInst] isBlock]} {
        set sram_slow([$iterm getId]) $arrival
        set sram_fast([$iterm getId]) $fast
      } else {
        set balance_slow(registers) [expr {$balance_slow(registers) + $arrival}]
        set balance_fast(registers) [expr {$balance_fast(registers) + $fast}]
        incr balance_count(registers)
      }
      set balance_arrival([$iterm getId]) $arrival
      set balance_pin([$iterm getId]) [get_full_name $pin]
    }
  }
  set slow_mean [expr {$balance_slow(registers) / $balance_count(registers)}]
  set fast_mean [expr {$balance_fast(registers) / $balance_count(registers)}]
  set sram_lead -1e9
  set sram_latest -1e9
  set worst_fast_lead 1e9
  foreach id [array names sram_slow] {
    set lead [expr {($slow_mean - $sram_slow($id)) - ($fast_mean - $sram_fast($id)) / $balance_ratio}]
    set sram_lead [expr {max($sram_lead, $lead)}]
    set sram_latest [expr {max($sram_latest, $sram_slow($id))}]
    set worst_fast_lead [expr {min($worst_fast_lead, $fast_mean - $sram_fast($id))}]
  }
  # the fast lead aimed at stays that of the first round, lowered towards its floor there as far
  # as the SRAM pins would otherwise come after the latest register
  if {$round == 0} {
    set register_latest -1e9
    foreach id [array names balance_arrival] {
      if {![info exists sram_slow($id)]} {
        set register_latest [expr {max($register_latest, $balance_arrival($id))}]
      }
    }
    set excess [expr {$sram_latest + $sram_clock_lead_fast / $balance_ratio + $sram_lead - $register_latest}]
    set balance_fast_lead [expr {max($sram_clock_lead_fast_min, $sram_clock_lead_fast - max(0.0, $excess) * $balance_ratio)}]
  }
  set sram_lead [expr {max($balance_sram_lead, $balance_fast_lead / $balance_ratio + $sram_lead)}]
  foreach id [array names sram_slow] {
    set balance_arrival($id) [expr {$sram_slow($id) + $sram_lead}]
  }
  puts [format "balance: round %d, SRAM pins counted %.1f ps late for a fast lead of %.1f ps (least now %.1f ps over a register mean of %.1f ps)" \
    $round $sram_lead $balance_fast_lead $worst_fast_lead $fast_mean]

  set latest [balance_measure $clock_net]
  # the first round rounds a chain's length down, the later ones, with the step measured, to the nearest
  set balance_round_up [expr {$round == 0 ? 0.0 : 0.5}]
  if {$round == 0} {
    # the target stays that of the unpadded tree; later rounds only add where a branch is still short
    set balance_target [expr {max($latest, $register_latest + $balance_target_margin)}]
  }
  set sum 0.0
  set earliest 1e9
  foreach id [array names balance_arrival] {
    set sum [expr {$sum + $balance_arrival($id)}]
    set earliest [expr {min($earliest, $balance_arrival($id))}]
  }
  puts [format "balance: round %d, %d registers from %.1f to %.1f ps, mean %.1f ps, target %.1f ps" $round \
    [array size balance_arrival] $earliest $latest [expr {$sum / [array size balance_arrival]}] $balance_target]
  set latest_pins {}
  foreach id [array names balance_arrival] {
    lappend latest_pins [list $balance_arrival($id) $balance_pin($id)]
  }
  foreach entry [lrange [lsort -real -decreasing -index 0 $latest_pins] 0 4] {
    puts [format "balance:   latest %.1f ps at %s" {*}$entry]
  }
  set balance_added 0
  balance_visit $clock_net 0.0
  puts "balance: round $round added $balance_added buffers"
  if {$balance_added == 0} {
    break
  }
  if {[llength [info procs balance_after_round]] > 0} {
    balance_after_round
  }
}
estimate_parasitics $balance_parasitics
