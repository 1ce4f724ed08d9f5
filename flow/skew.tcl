# Useful skew, sourced by the tree stage after flow/balance.tcl: registers whose names match one of
# $skew_late_registers (regular expressions on the instance name) take their clock through a chain of
# $skew_late_buffers balance buffers ($balance_buffer, about $balance_step ps each at SS) put in
# front of them on each net that clocks them, so that they capture that much later than the
# balanced tree. It serves capture registers whose worst incoming path is a design's longest and
# whose own outgoing paths have the slack to give (see flow/settings/cts.tcl for the registers and
# the figures that chose them).
#
# Needs: $block, $db, $balance_buffer, $balance_trim_buffer, the procedure balance_chain, and
# $skew_late_registers, $skew_late_buffers. Sets skew_registers and skew_buffers.

set skew_registers 0
set skew_buffers 0
set skew_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set matched 0
  foreach pattern $skew_late_registers {
    if {[regexp -- $pattern $name]} {
      set matched 1
      break
    }
  }
  if {!$matched} {
    continue
  }
  if {![balance_is_register $inst] || [$inst isBlock]} {
    error "skew: $name matches a late-register pattern but is not a register"
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    error "skew: $name has no clock net"
  }
  set skew_net([[$clock getNet] getId]) [$clock getNet]
  dict lappend skew_nets [[$clock getNet] getId] $clock
  incr skew_registers
}
if {$skew_registers == 0} {
  error "skew: no register matches $skew_late_registers"
}

set saved_prefix $balance_prefix
set saved_index $balance_index
set saved_added $balance_added
set balance_prefix clock_skew
set balance_index 0
set balance_added 0
dict for {id iterms} $skew_nets {
  balance_chain $skew_net($id) $iterms $skew_late_buffers
}
set skew_buffers $balance_added
set balance_prefix $saved_prefix
set balance_index $saved_index
set balance_added $saved_added
puts "skew: $skew_registers registers on [dict size $skew_nets] clock nets clocked late through\
  $skew_late_buffers buffers each ($skew_buffers buffers)"
