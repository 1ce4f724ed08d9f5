# cells, SLVT cells, cell and macro area and core area of one database, as one line
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
set macros 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macros
  } elseif {![string match TAPCELL* $name] && ![string match FILLER* $name] && ![string match DECAP* $name]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
}
puts [format "figures %d %d %.3f %.3f %d %.3f" $cells $slvt $cell_area $macro_area $macros \
  [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]]
