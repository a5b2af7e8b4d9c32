# SRAM supply pins run upright on Metal4 and are reached by Metal5 stripes over each macro
define_pdn_grid -name sram -macro -cells $srams -voltage_domains Core
add_pdn_stripe -grid sram -layer $sram_strap_layer -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}]
add_pdn_connect -grid sram -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid sram -layers [list $sram_strap_layer $strap_layer]

# after pdngen: the stripes and their vias keep sram_pin_band clear of each macro's pin
# edge. there the detailed router needs Metal5 both ways to reach the pins from the
# channel (run 020 left 15 shorts where it crossed stripes 4 to 35 um from the pin edges).
# the nearest stripe left still lands on the short supply pins (0 to 47.0 um from the pin
# edge) of the masters in sram_pin_band_masters; on the others, at this stripe phase, it
# would not, and they keep their stripes.
proc level_after_pdngen {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set band [expr {round($::sram_pin_band * $dbu)}]
  set layer_name $::sram_strap_layer
  set removed 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::sram_pin_band_masters} continue
    set box [$inst getBBox]
    # the pins lie on the macro's own bottom edge, which a flip about x turns to the top
    if {[$inst getOrient] in {R0 MY}} {
      set y1 [$box yMin]
      set y2 [expr {[$box yMin] + $band}]
    } else {
      set y1 [expr {[$box yMax] - $band}]
      set y2 [$box yMax]
    }
    set x1 [$box xMin]
    set x2 [$box xMax]
    foreach net [$block getNets] {
      if {![$net isSpecial]} continue
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {[$sbox isVia]} {
            set via [$sbox getTechVia]
            if {$via eq "NULL"} {
              set via [$sbox getBlockVia]
            }
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
          } else {
            set layers [list [[$sbox getTechLayer] getName]]
          }
          if {$layer_name ni $layers} continue
          if {[$sbox xMax] <= $x1 || [$sbox xMin] >= $x2 || [$sbox yMax] <= $y1 || [$sbox yMin] >= $y2} continue
          odb::dbSBox_destroy $sbox
          incr removed
        }
      }
    }
    # pdngen gives a stripe that meets the die edge a pin shape there, which goes with it
    foreach bterm [$block getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne $layer_name} continue
          if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} continue
          odb::dbBox_destroy $box
          incr removed
        }
      }
    }
  }
  puts "SRAM pin bands: $removed stripe, via and pin shapes removed"
}
