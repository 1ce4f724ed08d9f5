# revision C on revision B's routed database: patch and placement (flow/eco_functional.sh rc runs the
# routing and finishing sessions after it)
foreach {name value} {
  ECO_BASE_DB build/evm_slice_rb/6_final.odb
  ECO_SYNTH build/evm_slice_rc/1_synth.v
  BUILD_DIR build/evm_slice_rc
} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set ::env(ECO_PREFIX) eco_rc
source flow/eco_functional.tcl
