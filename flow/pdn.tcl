source flow/load.tcl

read_db $out/2_floorplan.odb

# supply nets
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
foreach {net pattern} $macro_supply_pins {
  add_global_connection -net $net -pin_pattern $pattern [expr {$net eq $ground_net ? "-ground" : "-power"}]
}
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# hardened blocks have their TopMetal1 straps as supply pins, and this level's straps
# follow them: its ground straps run over the block's ground straps, and its power straps
# above the block stand over the block's power straps. a strap pin may come in pieces,
# which are joined along the strap.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set spans {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lassign [$inst getOrigin] origin_x origin_y
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set net [[$inst findITerm [$mterm getName]] getNet]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $strap_layer} continue
        set key [list $net [expr {$origin_x + [$box xMin]}] [expr {$origin_x + [$box xMax]}]]
        set low [expr {$origin_y + [$box yMin]}]
        set high [expr {$origin_y + [$box yMax]}]
        if {[dict exists $spans $key]} {
          lassign [dict get $spans $key] known_low known_high
          set low [expr {min($low, $known_low)}]
          set high [expr {max($high, $known_high)}]
        }
        dict set spans $key [list $low $high]
      }
    }
  }
}
set partition_straps {}
set ground_x {}
dict for {key span} $spans {
  lassign $key net x0 x1
  lassign $span y0 y1
  lappend partition_straps [list $net $x0 $y0 $x1 $y1]
  if {[$net getName] eq $ground_net} {
    lappend ground_x $x0
  }
}
if {[llength $ground_x]} {
  set first_ground [tcl::mathfunc::min {*}$ground_x]
  set strap_offset [expr {($first_ground - [[$block getCoreArea] xMin]) / double($dbu) + $strap_width / 2}]
}

# standard cell rails and top straps
# the straps of one net stand a full pitch apart, and the other net's straps lie halfway
# between them. the offset is the centre of the first ground strap.
define_pdn_grid -name core -voltage_domains Core -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -nets [list $ground_net $power_net] \
  -width $strap_width -pitch $strap_pitch -offset $strap_offset -spacing [expr {$strap_pitch / 2 - $strap_width}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

if {[file exists flow/${level}_pdn.tcl]} {
  source flow/${level}_pdn.tcl
}

pdngen
if {[info procs level_after_pdngen] ne ""} {
  level_after_pdngen
}

# straps and pins over hardened blocks, on their own strap pins
set die_top [[$block getDieArea] yMax]
set layer [[ord::get_db_tech] findLayer $strap_layer]
foreach strap $partition_straps {
  lassign $strap net x0 y0 x1 y1
  # ground straps go on through the strip to the top edge
  if {[$net getName] eq $ground_net} {
    set y1 $die_top
  }
  odb::dbSBox_create [odb::dbSWire_create $net ROUTED] $layer $x0 $y0 $x1 $y1 STRIPE
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $layer $x0 $y0 $x1 $y1
  $pin setPlacementStatus FIRM
}

foreach net [list $power_net $ground_net {*}$extra_supply_nets] {
  check_power_grid -net $net
}
write_db $out/3_pdn.odb
