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
