# Layer resistance and capacitance

source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the resistance of the extraction rules, because the platform
# leaves them at zero and the grid analysis then stops on the mesh
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

# Estimate clock wires on M4 and M5, the only layers that the tree routes on,
# rather than at the platform's figure, which is far above either
set_wire_rc -clock -layers {M4 M5}
