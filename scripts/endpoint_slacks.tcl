# slack of every timing endpoint, as the flow's timer reads a routed database: the flow's libraries at the
# slow, typical and fast corners, one mode's constraints read before the parasitics, as the ECO reads them.
# From the environment: SLACK_DB, SLACK_SPEF, SLACK_MODE (func or shift), SLACK_OUT, and optionally
# SLACK_FREE (ports whose case analysis is lifted, as the ECO lifts scan_en), SLACK_CORNERS (a subset of
# ss tt ff, one corner a session as sign-off runs), SLACK_SPEF_FIRST=1 (parasitics read ahead of the
# constraints, as sign-off reads them), SLACK_SPEF_CORNERS=1 (parasitics read for each corner by name)
# SLACK_PATHS (endpoint pins whose worst paths are written out) and SLACK_CELLS=N (the cells, with their
# masters, on the launch and capture paths of the worst N endpoints at each corner and check).
source flow/settings/platform.tcl
set_thread_count $::env(NUM_CORES)
source $platform_dir/liberty_suppressions.tcl
proc setting {name default} {
  return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}

set corners [setting SLACK_CORNERS {ss tt ff}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat [stdcell_libs [string toupper $corner]] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(SLACK_DB)

# read_spef without a corner annotates the first corner alone, and the others time on other wire
# values (net16604 in r19: 30.2 fF at FF where the SPEF has 33.9 fF)
proc parasitics {} {
  if {[setting SLACK_SPEF_CORNERS 0]} {
    foreach corner $::corners {
      read_spef -corner $corner $::env(SLACK_SPEF)
    }
  } else {
    read_spef $::env(SLACK_SPEF)
  }
}
if {[setting SLACK_SPEF_FIRST 0]} {
  parasitics
}
set ::clock_tree_built 1
read_sdc constraints/evm_slice_$::env(SLACK_MODE).sdc
set free [setting SLACK_FREE ""]
if {$free ne ""} {
  unset_case_analysis [get_ports $free]
}
set_propagated_clock [all_clocks]
parasitics
report_parasitic_annotation

set handle [open $::env(SLACK_OUT) w]
foreach corner $corners {
  foreach side {max min} {
    foreach end [sta::find_timing_paths -path_delay $side -corner $corner -group_path_count 10000000] {
      puts $handle [join [list $corner $side [$end check_role] [format %.6f [expr {[$end slack] * 1e9}]] \
        [sta::get_full_name [$end pin]] [sta::get_full_name [get_property $end startpoint]]] \t]
    }
  }
}
close $handle

set count [setting SLACK_CELLS 0]
if {$count > 0} {
  set handle [open $::env(SLACK_OUT).cells w]
  foreach corner $corners {
    foreach side {max min} {
      foreach end [sta::find_timing_paths -path_delay $side -corner $corner -group_path_count $count -endpoint_path_count 1] {
        set pins [[$end path] pins]
        if {[catch {[$end target_clk_path] pins} capture] == 0} {
          lappend pins {*}$capture
        }
        set cells {}
        foreach pin $pins {
          if {![$pin is_top_level_port]} {
            set inst [$pin instance]
            dict set cells [sta::get_full_name $inst] [get_property $inst ref_name]
          }
        }
        puts $handle [join [list $corner $side [$end check_role] [sta::get_full_name [$end pin]] \
          [lsort [lmap {name master} $cells { string cat $name : $master }]]] \t]
      }
    }
  }
  close $handle
}

foreach pin [setting SLACK_PATHS ""] {
  foreach corner $corners {
    foreach side {max min} {
      report_checks -path_delay $side -corner $corner -to [get_pins $pin] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 4 >> $::env(SLACK_OUT).paths
    }
  }
}
puts "endpoint_slacks: done"
