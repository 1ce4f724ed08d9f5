# Finishing of a functional ECO after its routing groups (flow/eco_functional.tcl,
# flow/eco_route_group.tcl): dead cells out, fill back in, counts, database, DEF, netlist and stream.

source flow/settings/platform.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/eco_functional.tcl

set top evm_slice
set build $::env(BUILD_DIR)
set reports $build/reports
set_thread_count $::env(NUM_CORES)
source $build/eco_state.tcl

read_db $build/eco_routed.odb
set block [ord::get_db_block]
source flow/eco_access.tcl
clear_access_points $block
if {![design_is_routed]} {
  error "eco_finish: nets are left unrouted"
}

proc fingerprint {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return "[$wire length] [$wire count]"
}
proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}

foreach entry $removed {
  odb::dbInst_destroy [$block findInst [lindex $entry 0]]
}

# fill back in
filler_placement $filler_cells
global_connect
check_placement -verbose
set fill_after 0
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    incr fill_after
  }
}

set wires_before [dict create]
set handle [open $build/eco_wires_before.txt]
foreach line [split [string trimright [read $handle] \n] \n] {
  lassign [split $line \t] name print
  dict set wires_before $name $print
}
close $handle
set patched [dict create]
foreach group $groups {
  foreach name $group {
    dict set patched $name 1
  }
}
set rerouted 0
set handle [open $reports/eco_nets.txt w]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $wires_before $name] || [dict get $wires_before $name] ne [fingerprint $net]} {
    incr rerouted
    if {$name in $cleared} {
      puts $handle "cleared $name"
    } else {
      puts $handle "[expr {[dict exists $patched $name] ? {patched} : {reopened}}] $name"
    }
  }
}
close $handle

set handle [open $reports/eco_summary.txt w]
puts $handle "cells_added [llength $added_names]"
puts $handle "cells_removed [llength $removed]"
puts $handle "cells_resized $resized"
puts $handle "cells_moved $moved"
puts $handle "nets_rerouted $rerouted"
puts $handle "nets_patched [expr {[dict size $patched] - [llength $cleared]}]"
puts $handle "nets_cleared [llength $cleared]"
puts $handle "flops_added [llength $flop_names]"
puts $handle "routing_groups [llength $groups]"
foreach log [lsort [glob -nocomplain $build/eco_group_*.txt]] {
  puts -nonewline $handle [read [open $log]]
}
puts $handle "fill_cells $fill_before before, $fill_after after"
if {[llength $added_names] + $moved > $eco_cell_limit} {
  puts $handle "over the limit: [expr {[llength $added_names] + $moved}] cells added or moved, at most $eco_cell_limit"
}
close $handle
set handle [open $reports/eco_changes.txt w]
foreach name $added_names {
  puts $handle "added [[[$block findInst $name] getMaster] getName] $name"
}
foreach entry $removed {
  puts $handle "removed [lindex $entry 1] [lindex $entry 0]"
}
close $handle
puts [read [open $reports/eco_summary.txt]]

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v

# stream, as the finishing stage does (the SRAMs are abstracts, so their cells stay empty)
set kit_lef $platform_dir/lef
file copy -force $kit_lef/asap7_tech_1x_201209.lef $build/klayout_tech.lef
set stream_lefs [list $build/klayout_tech.lef]
foreach vt $vt_tags {
  lappend stream_lefs $kit_lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
  lappend stream_lefs $kit_lef/$master.lef
}
set kit_gds {}
foreach vt $vt_tags {
  lappend kit_gds $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform_dir/KLayout/asap7.lyt --output $build/klayout.lyt \
  --lef-files {*}$stream_lefs --reference-dir $build
set ::env(GDS_ALLOW_EMPTY) {fakeram_.*}
exec klayout -zz -rd design_name=$top -rd in_def=$build/6_final.def -rd in_files=[join $kit_gds " "] \
  -rd seal_file= -rd out_file=$build/6_final.gds -rd tech_file=$build/klayout.lyt -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py > $build/eco_gds.log 2>@1
if {[catch {exec grep -q {^\[ERROR\]} $build/eco_gds.log}] == 0} {
  error "eco_functional: the stream has errors, see $build/eco_gds.log"
}
