proc find_macros {master_pattern {name_pattern *}} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $name_pattern [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

proc grid {value} {
  return [format %.3f [expr {round($value / 0.005) * 0.005}]]
}

# a macro's pins are on its bottom edge in R0 and on its top edge in MX. a column is
# stacked in face-to-face pairs: a macro in MX is followed by a channel, one in R0 by
# the narrow gap between two back edges.
proc stack_column {names x y orientation} {
  global macro_channel macro_back_gap
  foreach name $names {
    lassign [macro_size $name] width height
    place_macro -macro_name $name -location [list [grid $x] [grid $y]] -orientation $orientation -exact
    if {$orientation eq "MX"} {
      set y [expr {$y + $height + $macro_channel}]
      set orientation R0
    } else {
      set y [expr {$y + $height + $macro_back_gap}]
      set orientation MX
    }
  }
}

set core [[ord::get_db_block] getCoreArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# south row, flush with the south edge of the core, pins facing north
set full [find_macros RM_IHPSG13_2P_512x32*]
lassign [macro_size [lindex $full 0]] full_width full_height
set gap [expr {($core_right - $core_left - [llength $full] * $full_width) / ([llength $full] - 1)}]
set x $core_left
foreach name $full {
  place_macro -macro_name $name -location [list [grid $x] [grid $core_bottom]] -orientation MX -exact
  set x [expr {$x + $full_width + $gap}]
}

# the columns start one channel above the south row
set column_base [expr {$core_bottom + $full_height + $macro_channel}]

# west column: the quarter ring faces the channel above the south row, then the half
# rings and the tile buffers face each other in pairs
set west [concat \
  [find_macros RM_IHPSG13_2P_256x32* u_ref_quarter*] \
  [find_macros RM_IHPSG13_2P_256x32* u_ref_half*] \
  [find_macros RM_IHPSG13_2P_256x32* u_tile*]]
stack_column $west $core_left $column_base R0

# east column: vector field in two facing pairs, flush with the east edge
set field [find_macros RM_IHPSG13_1P_512x64*]
lassign [macro_size [lindex $field 0]] field_width field_height
stack_column $field [expr {$core_right - $field_width}] $column_base MX

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
