# usage: MODULE=evm_decide MODULE_FILES="rtl/evm_decide.sv" MODULE_OUT=build/cells yosys -c scripts/module_cells.tcl
# one module alone, mapped as flow/synth.tcl maps a unit (its settings, libraries, adder map and abc
# script), with the clock gates of explicit wrappers kept as black boxes
yosys -import
source flow/settings/platform.tcl
source flow/settings/synth.tcl

set module $::env(MODULE)
set out $::env(MODULE_OUT)
file mkdir $out

set handle [open $period_sdc]
regexp "create_clock -name $period_clock -period (\[0-9.\]+)" [read $handle] -> period
close $handle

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

read_slang --no-implicit-memories --top $module {*}$::env(MODULE_FILES)
hierarchy -check -top $module
synth -top $module -flatten -noabc -booth -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete {t:$print}
opt -purge
setundef -zero
opt -purge

lassign $clock_gate_cell cell pins
clockgate -pos $cell $pins -tie_lo $clock_gate_tie -min_net_size $clock_gate_min_flops
opt_clean

splitnets
yosys rename -wire t:*DFF*
set flop_lib [lsearch -inline [stdcell_libs SS] *_SEQ_[lindex $vt_tags 0]VT_*]
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

abc -script "+strash;&get,-n;&fraig,-x;&put;scorr;dretime;strash;&get,-n;&dch,-f;&nf,-D,$period;&put" \
  {*}$lib_args {*}$dont_use_args
opt_clean -purge
tee -q -o $out/$module.stat stat {*}$lib_args

set handle [open $out/$module.stat]
set stat_text [read $handle]
close $handle
if {![regexp {\n\s+([0-9]+)\s+\S+ cells\n} $stat_text -> cells]} {
  error "no cell count in $out/$module.stat"
}
set flops 0
foreach {line count} [regexp -all -inline {\n\s+([0-9]+)\s+\S+\s+DFFHQN\S*} $stat_text] {
  incr flops $count
}
set gates 0
foreach {line count} [regexp -all -inline {\n\s+([0-9]+)\s+\S+\s+ICGx\S*} $stat_text] {
  incr gates $count
}
puts "module $module cells $cells flops $flops clock_gates $gates"
