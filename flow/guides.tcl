# global routing with -allow_congestion leaves its guides unflagged, but the incremental
# route that repair_antennas makes for its diodes saves every guide in an overflowing
# gcell as congested, and the next detailed_route then refuses the whole design (run 025:
# DRT-0352 after 103 overflowing edges, where the first detailed route had passed). the
# flagged guides are made again unflagged, so that the detailed router, which removes
# such overflow itself, routes the diodes.
proc clear_guide_congestion {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} continue
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      $copy setIsJumper [$guide isJumper]
      odb::dbGuide_destroy $guide
      incr count
    }
  }
  puts "guides: $count congested guides made again unflagged"
}

# OpenROAD's antenna checker leaves out a macro pin's own metal (the LEF's
# ANTENNAPARTIALMETALAREA: up to 16 um2 of Metal2 inside an SRAM, which is a ratio of 82.4 on
# the pin's 0.2 um2 gate), and repair_antennas -ratio_margin scales partial ratios only, not
# cumulative ones. the kit's deck counts that metal, so a net that the router held at 154.6
# read 236 in the deck's stricter count (run 033). each routing layer's cumulative limit is
# therefore lowered, for the whole level, by the largest internal ratio (ANTENNAMAXAREACAR)
# that the LEFs of the SRAMs placed in the level give. the lowered limits are stored with
# the database, marked by a property, so that later sessions neither lower them again nor
# lose them. a level without SRAMs keeps the kit's limits.
proc leave_room_for_macro_metal {} {
  global srams sram_dir
  set block [ord::get_db_block]
  if {[odb::dbStringProperty_find $block antenna_macro_ratio] ne "NULL"} {
    return
  }
  set placed {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $srams && $name ni $placed} {
      lappend placed $name
    }
  }
  set internal 0.0
  foreach sram $placed {
    set file [open $sram_dir/lef/$sram.lef]
    set text [read $file]
    close $file
    set values [regexp -all -inline {ANTENNAMAXAREACAR\s+([0-9.]+)} $text]
    if {![llength $values]} {
      error "antenna: $sram.lef gives no ANTENNAMAXAREACAR"
    }
    foreach {match value} $values {
      set internal [expr {max($internal, $value)}]
    }
  }
  if {$internal > 0} {
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] ne "ROUTING" || ![$layer hasDefaultAntennaRule]} continue
      set rule [$layer getDefaultAntennaRule]
      set limit [$rule getCAR]
      if {$limit <= $internal} continue
      $rule setCAR [expr {$limit - $internal}]
      puts [format "antenna: %s cumulative ratio limit %.1f, lowered by %.1f to %.1f" \
        [$layer getName] $limit $internal [$rule getCAR]]
    }
  }
  odb::dbStringProperty_create $block antenna_macro_ratio [format %.3f $internal]
}
