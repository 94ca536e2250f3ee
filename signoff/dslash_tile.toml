# Bishkek-Dslash compute tile
include = "signoff/dslash_tile.limits.toml"
design = "designs/dslash_tile.json"

[files]
synth = "build/synth/tile/dslash_tile.v"
def = "build/flow/tile/results/asap7/dslash_tile/base/6_final.def"
gds = "build/flow/tile/results/asap7/dslash_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dslash_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dslash_tile_shift.sdc"]

# the banks stand in the top's RTL around the tile under test
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# scan flops are swapped in and stitched after the floorplan; the RTL ties
# scan_out low and only passes test_mode to the clock gates
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout; test_mode only forces the clock gates open"

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# spine interface: every input is registered at the tile boundary and every
# output comes from a register, so the tile keeps 350 ps and the spine 650 ps
[[timing.port]]
name = "elem_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "cmd_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "spw_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "bkw_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.65]

[[timing.port]]
name = "out_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.65]

# synchronous reset from the last register of the top's reset pipeline
[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.0, 0.65]

# chains pass through the top without registers; in func they take the spine
# budget, in shift the top's 2.5 ns plus at most 2.5 ns of wire to the tile
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[power]
mode = "func"
