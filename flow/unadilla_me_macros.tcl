# the partition fills the core below the strip, centred east to west
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set x [expr {double([$core xMin]) / $dbu + $partition_gap_x}]
  set y [expr {double([$core yMin]) / $dbu}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
