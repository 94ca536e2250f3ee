# Tile abstract

set corner $::env(CORNERS)
puts "views: writing the $corner view of $::env(DESIGN_NAME)"

# Read one corner only and the placed tile
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(VIEW_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Drop the source latency, which the model would add to every arc
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEW_DIR)/$::env(DESIGN_NAME)_$corner.lib

# Block every layer that the tile uses over its whole outline
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(DESIGN_NAME).lef
}
puts "views: done"
