# Endpoints that hold repair leaves within the margin (RSZ-0064) get a buffer in front of their own
# pin, one a round. Scan inputs fed straight from a flop with other loads are the usual case: in r17
# the repair left u_idft.g_lane[3].u_lane.r[13]'s scan input at -13.1 ps.
proc buffer_hold_endpoints {prefix margin rounds limit cell} {
  set count 0
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count $limit -endpoint_path_count 1 \
                -slack_max $margin]
    if {[llength $ends] == 0} {
      break
    }
    foreach end $ends {
      set pin [get_property $end endpoint]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      set box [$iterm getBBox]
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
      incr count
    }
  }
  return $count
}
