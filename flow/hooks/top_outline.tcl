# Top outline

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count the tiles and read their size
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dslash_tile"} {
    lappend tiles $inst
  }
}
if {[llength $tiles] == 0 || [llength $tiles] % 2} {
  utl::error FLW 930 "The top holds [llength $tiles] tiles, an even number is needed."
}
set master [[lindex $tiles 0] getMaster]
set tile_width [expr {double([$master getWidth]) / $dbu}]
set tile_height [expr {double([$master getHeight]) / $dbu}]
set columns [expr {[llength $tiles] / 2}]

# Two rows of tiles with the spine between them, inside an even margin
set margin $::env(DIE_MARGIN)
set width [expr {2 * $margin + $columns * $tile_width + ($columns - 1) * $::env(TILE_CHANNEL)}]
set height [expr {2 * $margin + 2 * $tile_height + $::env(SPINE_HEIGHT)}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$width - $margin}] [expr {$height - $margin}]]
utl::info FLW 931 [format "Top outline %.3f x %.3f um for %d tiles of %.3f x %.3f um." \
  $width $height [llength $tiles] $tile_width $tile_height]
