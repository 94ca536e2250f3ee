# Tile outline

source $::env(HOOKS_DIR)/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Add up the cell area with every flop already a scan flop
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Make the core square at the target utilization once placement has added
# its taps and buffers. The width steps by 0.432 um, which is both a whole
# number of sites and of M5 tracks, so every copy of the tile keeps its pins
# on the top's tracks.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    set row [expr {double([$site getHeight]) / $dbu}]
  }
}
set placed_area [expr {$cell_area * (1 + $::env(OUTLINE_GROWTH) / 100.0)}]
set side [expr {sqrt($placed_area * 100.0 / $::env(OUTLINE_UTILIZATION))}]
set core_width [expr {ceil($side / 0.432) * 0.432}]
set core_height [expr {ceil($side / (2 * $row)) * 2 * $row}]

set margin $::env(OUTLINE_MARGIN)
set width [expr {$core_width + 2 * $margin}]
set height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$width - $margin}] [expr {$height - $margin}]]
utl::info FLW 910 [format "Tile outline %.3f x %.3f um for %.1f um2 of cells with scan flops." \
  $width $height $cell_area]
