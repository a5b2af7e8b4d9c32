# SRAM supply pins run upright on Metal4 and are reached by Metal5 stripes over each macro
define_pdn_grid -name sram -macro -cells $srams -voltage_domains Core
add_pdn_stripe -grid sram -layer $sram_strap_layer -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}]
add_pdn_connect -grid sram -layers [list Metal4 $sram_strap_layer]
add_pdn_connect -grid sram -layers [list $sram_strap_layer $strap_layer]
