# Incremental routing probe on a routed database: a buffer on each of a few chosen single-load nets
# (one of them into a scan input), placed in free sites with every other cell locked, the touched
# nets' wires taken out, incremental global and detailed route. ECO_PROBE_WINDOW=1 routes through
# flow/eco_route_window.tcl, 0 with a plain detailed_route over the whole die.
# usage: BUILD_DIR=... NUM_CORES=4 ECO_BASE_DB=.../6_final.odb ECO_PROBE_BUFFERS=4 \
#        ECO_PROBE_WINDOW=1 [ECO_PROBE_BOX="x0 y0 x1 y1"] openroad -exit -no_init scripts/eco_buffer_probe.tcl

source flow/settings/platform.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/eco_functional.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(NUM_CORES)
set start [clock seconds]
proc stamp {what} {
  global start
  puts "probe: [expr {[clock seconds] - $start}] s $what"
}

read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $route_bottom_layer-$route_top_layer -clock $route_clock_bottom_layer-$route_top_layer

proc fingerprint {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return "[$wire length] [$wire count]"
}
set wires_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set wires_before [$net getName] [fingerprint $net]
  }
}
remove_fillers
global_route -start_incremental
stamp "read, fill out"

# every 20,011th single-load signal net, and the first one into a scan input; with ECO_PROBE_BOX
# (x0 y0 x1 y1 in um) only nets whose load lies inside, every 97th of them
set picked {}
set step 20011
set box {}
if {[info exists ::env(ECO_PROBE_BOX)]} {
  set step 97
  foreach value $::env(ECO_PROBE_BOX) {
    lappend box [expr {int($value * [$block getDbUnitsPerMicron])}]
  }
}
set scan_input 0
set count 0
foreach net [$block getNets] {
  incr count
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2
      || [llength [$net getBTerms]] != 0 || [string match clk* [$net getName]]} {
    continue
  }
  set driver ""
  set load ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set load $iterm
    }
  }
  if {$driver eq "" || $load eq "" || [[[$load getInst] getMaster] isBlock]
      || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  if {$box ne ""} {
    lassign [[$load getInst] getLocation] x y
    lassign $box x0 y0 x1 y1
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      continue
    }
  }
  if {!$scan_input && [[$load getMTerm] getName] eq "SI"} {
    lappend picked [list $net $load]
    set scan_input 1
  } elseif {$count % $step == 0 && [llength $picked] < $::env(ECO_PROBE_BUFFERS) - 1} {
    lappend picked [list $net $load]
  }
  if {[llength $picked] >= $::env(ECO_PROBE_BUFFERS) && $scan_input} {
    break
  }
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set master [$db findMaster BUFx2_ASAP7_75t_R]
set touched [dict create]
set index 0
foreach pick $picked {
  lassign $pick net load
  set buffer [odb::dbInst_create $block $master eco_probe_$index]
  set out [odb::dbNet_create $block eco_probe_net_$index]
  $load disconnect
  $load connect $out
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  $buffer setLocation {*}[[$load getInst] getLocation]
  $buffer setPlacementStatus PLACED
  dict set touched [$net getId] $net
  dict set touched [$out getId] $out
  puts "probe: eco_probe_$index on [$net getName] before [[$load getInst] getName]/[[$load getMTerm] getName]"
  incr index
}
global_connect
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
dict for {id net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
stamp "placed, global route"

if {$::env(ECO_PROBE_WINDOW)} {
  set route_tag ""
  source flow/eco_route_window.tcl
  puts "probe: window $window_um um, attempts $route_attempts, reopened [llength $reopened]"
} else {
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $eco_droute_iterations \
    -drc_report_iter_step 1 -verbose 1
}
stamp "detailed route"

set rerouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $wires_before [$net getName]]
                            || [dict get $wires_before [$net getName]] ne [fingerprint $net])} {
    incr rerouted
  }
}
puts "probe: nets touched [dict size $touched], nets whose wiring changed $rerouted, routed [design_is_routed]"
