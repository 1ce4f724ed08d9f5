# revision B on revision A's routed database: patch and placement (flow/eco_functional.sh rb runs the
# routing and finishing sessions after it)
foreach {name value} {
  ECO_BASE_DB build/evm_slice/6_final.odb
  ECO_SYNTH build/evm_slice_rb/1_synth.v
  BUILD_DIR build/evm_slice_rb
} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set ::env(ECO_PREFIX) eco_rb
source flow/eco_functional.tcl
