# ==========================================================================
# picture.tcl : picture of a level from its DEF
# ==========================================================================

set level     $::env(LEVEL)
set platform  $::env(PLATFORM_DIR)
source $::env(FLOW_DIR)/$level/settings.tcl

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell $MACRO_CELLS {
  read_lef $::env(SRAM_DIR)/lef/$cell.lef
}
foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# The grid is hidden, so that the cells and pins show
save_image -resolution 1.0 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  [file normalize $::env(PICTURE)]
