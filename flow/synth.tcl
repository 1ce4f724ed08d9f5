# passes on one thread, since their workers split the design by the machine's core count and the
# order of their results reaches the netlist. Yosys reads this once, before the first pass
set ::env(YOSYS_MAX_THREADS) 1

yosys -import
source flow/settings/platform.tcl
source flow/settings/synth.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# splitnets creates its wires in an order that differs from run to run, and later passes follow that
# order, so that r12 and r13 named their alias buffers differently. Writing the design sorted by name
# and reading it back gives every run the same order
proc sort_design {name} {
  global build
  set file $build/$name.il
  write_rtlil -sort $file
  design -reset
  read_rtlil $file
  file delete $file
}

# delay target from the functional clock
set handle [open $period_sdc]
set sdc_text [read $handle]
close $handle
if {![regexp "create_clock -name $period_clock -period (\[0-9.\]+)" $sdc_text -> period]} {
  error "no period for $period_clock in $period_sdc"
}
puts "delay target $period ps from $period_sdc"

# cells at the slow corner, macros as black boxes
set libs [concat [stdcell_libs SS] $macro_libs]
read_liberty -overwrite -setattr liberty_cell -lib {*}$libs
set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach pattern $synth_dont_use {
  lappend dont_use_args -dont_use $pattern
}

# arrays that the reader takes for memories when it may, by module. Only their registers are named
# by element below: an array assigned whole through a concatenation (the IDFT lanes' partial_re) is
# no memory there, and the rtl check names its bits flat (partial_re[45]), which left r15's check
# with 65 registers differing behind the IDFT lanes' partial sums. The reader parses on one thread,
# since parallel parsing numbers the names in a different order each run, which swaps adder operands
design -push-copy
read_slang -j 1 --keep-hierarchy --top $top {*}$::env(RTL_FILES)
hierarchy -top $top
set memory_arrays {}
foreach module [split [string trim [tee -q -s result.string select -list-mod * A:liberty_cell %d]] "\n"] {
  set text [tee -q -s result.string dump "$module/t:\$memwr_v2"]
  foreach {match name} [regexp -all -inline {parameter \\MEMID "\\\\([^"]+)"} $text] {
    dict set memory_arrays $module $name 1
  }
}
design -pop

# arrays are read as registers, not as memories: memory mapping merged words of some arrays and
# named the bits by the merged word (digit_value[1][0] held another word's bit), so that r11's
# rtl check paired them with the wrong RTL bits
read_slang -j 1 --keep-hierarchy --no-implicit-memories --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top

# registers of unpacked arrays are named by element and bit, as the RTL reads (x_stage[5][0]), not by
# their bit in the flattened array (x_stage[100]): r14's rtl check left 394 such registers of the RTL
# without a partner. read_slang names each element's register $driver$ARRAY[ELEMENT] and connects
# its output to a slice of the array's wire, which gives the element and bit of every wire bit
proc name_array_bits {} {
  global memory_arrays
  set modules [split [string trim [tee -q -s result.string select -list-mod * A:liberty_cell %d]] "\n"]
  set renamed 0
  set kept 0
  foreach module $modules {
    set text [tee -q -s result.string dump "$module/t:\$*dff*"]
    set records {}
    foreach {match array element wire high low} [regexp -all -inline \
        {cell \$\S+ \$driver\$(\S+)\[(\d+)\]\n(?:    [^\n]*\n)*?    connect \\Q \\(\S+) \[(\d+)(?::(\d+))?\]} $text] {
      if {$low eq ""} {
        set low $high
      }
      if {$array eq $wire && [dict exists $memory_arrays $module $wire]} {
        lappend records [list $wire $element $high $low]
      }
    }
    # an unpacked array keeps its first element in the top bits of the wire, a packed one in the
    # bottom bits; packed arrays keep their flat names, as the RTL reads them
    set elements {}
    foreach record $records {
      dict lappend elements [lindex $record 0] [list [lindex $record 1] [lindex $record 3]]
    }
    set unpacked {}
    dict for {wire slices} $elements {
      set slices [lsort -integer -index 0 $slices]
      if {[llength $slices] < 2} {
        continue
      }
      set descending 1
      for {set i 1} {$i < [llength $slices]} {incr i} {
        if {[lindex $slices $i 1] >= [lindex $slices [expr {$i - 1}] 1]} {
          set descending 0
        }
      }
      if {$descending} {
        dict set unpacked $wire 1
      }
    }
    set kept_records {}
    foreach record $records {
      if {[dict exists $unpacked [lindex $record 0]]} {
        lappend kept_records $record
      }
    }
    set records $kept_records
    if {[llength $records] == 0} {
      continue
    }
    splitnets $module
    yosys cd $module
    foreach record $records {
      lassign $record wire element high low
      for {set bit $low} {$bit <= $high} {incr bit} {
        # a port keeps its name (splitnets leaves ports whole)
        if {[catch {yosys rename "$wire\[$bit\]" "$wire\[$element\]\[[expr {$bit - $low}]\]"}]} {
          incr kept
        } else {
          incr renamed
        }
      }
    }
    yosys cd ..
  }
  puts "array register bits named by element: $renamed, kept as they were: $kept"
}
name_array_bits
sort_design arrays

# keep the units, the instances of the top, and flatten what lies below them
set units [split [string trim [tee -q -s result.string select -list-mod $top/c:* %M A:liberty_cell %d]] "\n"]
setattr -mod -unset keep_hierarchy
foreach unit $units {
  rtlil::set_attr -mod -uint $unit keep_hierarchy 1
}

synth -top $top -flatten -noabc -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete {t:$print}
opt -purge

# undefined values settle before clock gating, so that no gate is left with a constant enable:
# an out-of-range array write gives an enable that is x until here and 0 afterwards
setundef -zero
opt -purge

# clock gates for enables shared by several flops
lassign $clock_gate_cell cell pins
clockgate -pos $cell $pins -tie_lo $clock_gate_tie -min_net_size $clock_gate_min_flops
opt_clean

# registers take the name of the signal that they hold
splitnets
yosys rename -wire t:*DFF*
sort_design registers
set flop_lib [lsearch -inline [stdcell_libs SS] *_SEQ_[lindex $vt_tags 0]VT_*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# abc maps by delay with Yosys's own script for Liberty cells less its dc2 step, which turned the
# Kogge-Stone adders into ripple-like chains of MAJ and OA21 cells: a registered 24-bit add came out
# at 15 levels and 533 ps at SS with it, 6 levels and 299 ps without, and the IDFT lanes' output
# sum, unplaced, at -240 ps with it and -7 ps without, for 2.1% more cells
set abc_script "+strash;&get,-n;&fraig,-x;&put;scorr;dretime;strash;&get,-n;&dch,-f;&nf,-D,$period;&put"

# map each unit on its own, so that its cells can be counted
set inverter_map $build/inverter_map.v
set handle [open $inverter_map w]
puts $handle "module \\\$_NOT_ (input A, output Y);"
puts $handle "  INVx1_ASAP7_75t_L _TECHMAP_REPLACE_ (.A(A), .Y(Y));"
puts $handle "endmodule"
close $handle
foreach module [concat $units $top] {
  yosys cd $module
  if {[catch {abc -script $abc_script {*}$lib_args {*}$dont_use_args} message]} {
    # abc's mapper crashes on a netlist whose only gates are inverters
    puts "abc failed on $module ($message), mapping its inverters alone"
    techmap -map $inverter_map
  }
  yosys cd ..
}
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

# mapped cells take public names, so that they keep their unit's name once flattened
foreach module $units {
  yosys cd $module
  yosys rename -enumerate -pattern cell% c:*
  yosys cd ..
}

# cells per unit before flattening
tee -q -o $reports/synth_units_stat.txt stat {*}$lib_args
set handle [open $reports/synth_units_stat.txt]
set stat_text [read $handle]
close $handle
set rows {}
foreach block [lrange [split [string map [list "\n=== " \x01] $stat_text] \x01] 1 end] {
  if {![regexp {^(\S+) ===} $block -> module] || $module eq "design"} {
    continue
  }
  if {![regexp {\n\s+([0-9]+)\s+\S+ cells\n} $block -> cells]} {
    error "no cell count for $module in the unit statistics"
  }
  set flops 0
  foreach {line count} [regexp -all -inline {\n\s+([0-9]+)\s+\S+\s+DFFHQN\S*} $block] {
    incr flops $count
  }
  regexp {Chip area for module '[^']*': ([0-9.]+)} $block -> area
  if {$module eq $top} {
    set unit "(top level)"
    set type $top
  } else {
    set unit [string range $module [expr {[string first "\$$top." $module] + [string length $top] + 2}] end]
    set type [lindex [split $module \$] 0]
  }
  lappend rows [list $unit $type $cells $flops $area]
}
set handle [open $reports/synth_cells.txt w]
puts $handle "Cells per unit at synthesis, before flattening. Generated by flow/synth.tcl."
puts $handle "Run: $::env(RUN_NAME), RTL: $::env(RTL_SOURCE)"
puts $handle ""
puts $handle [format "%-40s %-16s %8s %7s %10s" unit module cells flops area_um2]
set total_cells 0
set total_flops 0
set total_area 0.0
foreach row [lsort -index 0 $rows] {
  lassign $row unit type cells flops area
  puts $handle [format "%-40s %-16s %8d %7d %10.1f" $unit $type $cells $flops $area]
  incr total_cells $cells
  incr total_flops $flops
  set total_area [expr {$total_area + $area}]
}
puts $handle [format "%-40s %-16s %8d %7d %10.1f" total "" $total_cells $total_flops $total_area]
close $handle

setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
splitnets
sort_design flat
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$lib_args

# share of each threshold flavour
set handle [open $reports/synth_stat.txt]
set stat_text [read $handle]
close $handle
array set flavour {L 0 R 0 SL 0}
foreach {line count vt} [regexp -all -inline {\n\s+([0-9]+)\s+\S+\s+\S+_ASAP7_75t_(L|R|SL)(?=\n)} $stat_text] {
  incr flavour($vt) $count
}
set stdcells [expr {$flavour(L) + $flavour(R) + $flavour(SL)}]
set slvt_share [expr {double($flavour(SL)) / $stdcells}]
puts [format "threshold flavours: LVT %d, RVT %d, SLVT %d (%.1f%% SLVT, limit %.0f%%)" \
  $flavour(L) $flavour(R) $flavour(SL) [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]

write_verilog -noexpr -noattr -nohex -nodec $build/1_synth.v
