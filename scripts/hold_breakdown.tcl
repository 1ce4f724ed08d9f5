# hold endpoints within a margin, one corner a session, in each mode, with where launch and
# capture clock paths part in the tree; also every scan shift hop's place in the tree
#   HOLD_DB      database with a built tree
#   HOLD_CORNER  SS, TT or FF
#   HOLD_OUT     folder for the tables (endpoints_CORNER.tsv, hops_CORNER.tsv, crpr_CORNER.txt)
#   HOLD_MARGIN  ps, default 10

source flow/settings/platform.tcl
foreach name {HOLD_DB HOLD_CORNER HOLD_OUT} {
  if {![info exists ::env($name)]} {
    puts "hold breakdown: $name is not set"
    exit 2
  }
}
set corner $::env(HOLD_CORNER)
set out_dir $::env(HOLD_OUT)
set margin [expr {[info exists ::env(HOLD_MARGIN)] ? $::env(HOLD_MARGIN) : 10}]
file mkdir $out_dir
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [stdcell_libs $corner] $macro_libs] {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# clock nets up to the port, by odb
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc net_chain {net} {
  global chain_cache
  set key [$net getName]
  if {[info exists chain_cache($key)]} {
    return $chain_cache($key)
  }
  set chain [list $net]
  set driver [driver_of $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set chain [concat $chain [net_chain [$input getNet]]]
    }
  }
  set chain_cache($key) $chain
  return $chain
}
proc nearest_gate {chain} {
  foreach net $chain {
    set driver [driver_of $net]
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      set gate [$driver getInst]
      return [list [$gate getName] [[[$gate findITerm ENA] getNet] getName]]
    }
  }
  return {none none}
}
proc gate_count {chain} {
  set count 0
  foreach net $chain {
    set driver [driver_of $net]
    if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

# the deepest net shared by two chains, as (depth from the leaf on each side, net)
proc common_net {chain_a chain_b} {
  set names_b {}
  foreach net $chain_b {
    lappend names_b [$net getName]
  }
  set index_a 0
  foreach net $chain_a {
    set index_b [lsearch -exact $names_b [$net getName]]
    if {$index_b >= 0} {
      return [list $index_a $index_b $net]
    }
    incr index_a
  }
  return ""
}
proc common_kind {common} {
  if {$common eq ""} {
    return "different clocks"
  }
  lassign $common index_a index_b net
  if {$index_a == 0 && $index_b == 0} {
    return "same leaf net"
  }
  if {[llength [$net getBTerms]] > 0} {
    return "root"
  }
  set driver [driver_of $net]
  if {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return "clock gate"
  }
  return "buffer level"
}

# shift hops: each scan input and the flop or port that drives it
set hops {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} {
    continue
  }
  set net [$si getNet]
  set source ""
  for {set step 0} {$step < 4} {incr step} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set from [$driver getInst]
    if {[$from findITerm CLK] ne "NULL"} {
      set source $from
      break
    }
    set input [$from findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  lappend hops [list $inst $source]
}

proc sta_pin_of {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

set hop_file [open $out_dir/hops_$corner.tsv w]
puts $hop_file "capture\tlaunch\tcommon\tlaunch_depth\tcapture_depth\tlaunch_gate\tcapture_gate\tlaunch_enable\tcapture_enable\tlaunch_gates\tcapture_gates\tlaunch_ps\tcapture_ps\tcommon_ps"
set ::clock_tree_built 1
read_sdc constraints/evm_slice_shift.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach hop $hops {
  lassign $hop capture launch
  if {$launch eq ""} {
    puts $hop_file "[$capture getName]\t-\tport\t\t\t\t\t\t\t\t\t\t\t"
    continue
  }
  set capture_chain [net_chain [[$capture findITerm CLK] getNet]]
  set launch_chain [net_chain [[$launch findITerm CLK] getNet]]
  set common [common_net $launch_chain $capture_chain]
  set kind [common_kind $common]
  lassign [nearest_gate $launch_chain] launch_gate launch_enable
  lassign [nearest_gate $capture_chain] capture_gate capture_enable
  set launch_ps [get_property [sta_pin_of [$launch findITerm CLK]] arrival_max_rise]
  set capture_ps [get_property [sta_pin_of [$capture findITerm CLK]] arrival_max_rise]
  set common_ps ""
  set launch_depth ""
  set capture_depth ""
  if {$common ne ""} {
    lassign $common launch_depth capture_depth net
    set driver [driver_of $net]
    set common_ps [expr {$driver eq "" ? 0.0 : [get_property [sta_pin_of $driver] arrival_max_rise]}]
  }
  puts $hop_file [join [list [$capture getName] [$launch getName] $kind $launch_depth $capture_depth \
    $launch_gate $capture_gate $launch_enable $capture_enable [gate_count $launch_chain] \
    [gate_count $capture_chain] $launch_ps $capture_ps $common_ps] "\t"]
}
close $hop_file

# endpoints within the margin, in each mode; func_free is the view of the flow's repair
proc pin_kind {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return port
  }
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  set name [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {[string match SDF* $master]} {
    return [expr {$name eq "SI" ? "scan input" : ($name eq "D" ? "data" : "flop $name")}]
  }
  if {[string match ICG* $master]} {
    return "gate $name"
  }
  return "[lindex [split $master _] 0] $name"
}
proc clock_iterm {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return ""
  }
  set inst [$iterm getInst]
  foreach name {CLK clk} {
    set clock [$inst findITerm $name]
    if {$clock ne "NULL"} {
      return $clock
    }
  }
  return ""
}

set end_file [open $out_dir/endpoints_$corner.tsv w]
puts $end_file "mode\tendpoint\tkind\tslack\tstart\tcommon\tlaunch_gate\tcapture_gate\tlaunch_enable\tcapture_enable\tlaunch_ps\tcapture_ps\tcommon_ps"
set crpr_file [open $out_dir/crpr_$corner.txt w]
foreach mode {func func_free shift} {
  read_sdc [expr {$mode eq "shift" ? "constraints/evm_slice_shift.sdc" : "constraints/evm_slice_func.sdc"}]
  if {$mode eq "func_free"} {
    unset_case_analysis [get_ports scan_en]
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  # path ends read first, since any later timing query can free the paths they point to
  set found {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
    lappend found [list [get_property $end endpoint] [get_property $end startpoint] [get_property $end slack]]
  }
  puts $crpr_file [format "%s %s with CRPR: %d endpoints within %s ps, %d violating, worst %.2f ps" $mode $corner \
    [llength $found] $margin [sta::endpoint_violation_count min] [sta::worst_slack -min]]
  foreach item $found {
    lassign $item endpoint start slack
    set name [get_full_name $endpoint]
    set kind [pin_kind $endpoint]
    set start_clock [clock_iterm $start]
    set end_clock [clock_iterm $endpoint]
    if {$start_clock eq "" || $end_clock eq ""} {
      set start_kind [expr {$start_clock eq "" ? "port" : "register"}]
      puts $end_file [join [list $mode $name $kind $slack $start_kind port - - - - "" "" ""] "\t"]
      continue
    }
    set launch_chain [net_chain [$start_clock getNet]]
    set capture_chain [net_chain [$end_clock getNet]]
    set common [common_net $launch_chain $capture_chain]
    lassign [nearest_gate $launch_chain] launch_gate launch_enable
    lassign [nearest_gate $capture_chain] capture_gate capture_enable
    set launch_ps [get_property [sta_pin_of $start_clock] arrival_max_rise]
    set capture_ps [get_property [sta_pin_of $end_clock] arrival_max_rise]
    set common_ps ""
    if {$common ne ""} {
      set driver [driver_of [lindex $common 2]]
      set common_ps [expr {$driver eq "" ? 0.0 : [get_property [sta_pin_of $driver] arrival_max_rise]}]
    }
    puts $end_file [join [list $mode $name $kind $slack register [common_kind $common] \
      $launch_gate $capture_gate $launch_enable $capture_enable $launch_ps $capture_ps $common_ps] "\t"]
  }
}
close $end_file

# the same without CRPR, from reports, since path ends found after switching it crash the property lookup
set sta_crpr_enabled 0
foreach mode {func func_free shift} {
  read_sdc [expr {$mode eq "shift" ? "constraints/evm_slice_shift.sdc" : "constraints/evm_slice_func.sdc"}]
  if {$mode eq "func_free"} {
    unset_case_analysis [get_ports scan_en]
  }
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin -format end \
    > $out_dir/without_crpr_${mode}_$corner.txt
  puts $crpr_file [format "%s %s without CRPR: %d violating, worst %.2f ps" $mode $corner \
    [sta::endpoint_violation_count min] [sta::worst_slack -min]]
}
close $crpr_file
puts [read [open $out_dir/crpr_$corner.txt]]
