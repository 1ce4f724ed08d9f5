source flow/settings/place.tcl

set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "3_place"}]
read_db $build/$stage.odb
set block [ord::get_db_block]

# boxes for the picture: die, macros, and cells by the unit that their name starts with
set handle [open $build/reports/${stage}_boxes.txt w]
set die [$block getDieArea]
puts $handle "width $picture_width"
puts $handle "die die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
            || [string match DECAP* [$master getName]]} {
    continue
  } elseif {[string match u_*.* $name]} {
    set kind [lindex [split $name .] 0]
  } else {
    set kind added
  }
  set box [$inst getBBox]
  puts $handle "$kind $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $handle
