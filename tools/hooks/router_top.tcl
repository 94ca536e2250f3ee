# Router settings of the top

# Turn off the router's cures against crosstalk. No limit of the
# specification asks for them, and over the tile rows, where the buses pass
# the banks on M6, they put in 46,487 buffers at global route.
set_signoff_parts -noise_cures 0
