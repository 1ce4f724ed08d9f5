# Bad inputs on which the tree stage's useful-skew script (flow/skew.tcl) must stop: a late-register
# pattern that matches no instance, and one that matches a clock gate, which is not a register. The
# script runs on the built tree's database with the balancing's procedures; it exits 0 only when
# both inputs stop the script with the expected message:
#   openroad -exit -no_init tests/cases/skew/bad_patterns.tcl
set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/evm_slice"}]
source flow/settings/platform.tcl
source flow/settings/cts.tcl
read_db $build/4_1_tree.odb
set block [ord::get_db_block]
set db [ord::get_db]

# the balancing's procedures alone: flow/balance.tcl balances the tree when it is sourced
set handle [open flow/balance.tcl]
set text [read $handle]
close $handle
set command ""
foreach line [split $text \n] {
  append command $line \n
  if {[info complete $command]} {
    if {[regexp {^\s*proc\s} $command]} {
      eval $command
    }
    set command ""
  }
}
set balance_prefix clock_balance
set balance_index 0
set balance_added 0

set gate ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gate [$inst getName]
    break
  }
}
if {$gate eq ""} {
  puts "bad patterns: the database has no clock gate"
  exit 1
}

set failed 0
foreach {label patterns expected} [list \
    "no match" {{^no_such_register$}} "skew: no register matches" \
    "a clock gate" [list "^[string map {. \\. [ \\[ ] \\]} $gate]\$"] "is not a register"] {
  set skew_late_registers $patterns
  if {[catch {source flow/skew.tcl} message]} {
    if {[string first $expected $message] >= 0} {
      puts "bad patterns, $label: stopped as expected: $message"
    } else {
      puts "bad patterns, $label: stopped with another message: $message"
      set failed 1
    }
  } else {
    puts "bad patterns, $label: not stopped"
    set failed 1
  }
}
puts [expr {$failed ? "BAD PATTERNS: FAIL" : "BAD PATTERNS: PASS"}]
exit $failed
