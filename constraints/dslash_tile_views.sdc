# Tile constraints for the timing views

# Read the func constraints without port drivers
set timing_views 1
source [file join [file dirname [info script]] dslash_tile_func.sdc]
