# Bishkek-Dslash top
include = "signoff/dslash_top.limits.toml"
design = "design.json"

[vars]
tile = "build/flow/tile"

[files]
synth = "build/synth/top/dslash_top.v"
def = "build/flow/top/results/asap7/dslash_top/base/6_final.def"
gds = "build/flow/top/results/asap7/dslash_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dslash_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dslash_top_shift.sdc"]

# the kit's bank macro, simulated by the project's own overwrite model
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# the hardened tile, placed NUM_TILES times from its own build
[[macro]]
name = "dslash_tile"
lef = "$tile/views/dslash_tile.lef"
gds = "$tile/results/asap7/dslash_tile/base/6_final.gds"
lib = { slow = "$tile/views/dslash_tile_slow.lib", typical = "$tile/views/dslash_tile_typical.lib", fast = "$tile/views/dslash_tile_fast.lib" }

# scan flops are swapped in and stitched after the floorplan; the RTL ties
# the top's own scan_out bits low and only passes test_mode to the clock gates
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in layout; test_mode only forces the clock gates open"

# rst_n asserts asynchronously and is released through dslash_reset_sync.
# Besides the synchronizer stages it clears the stretch counter, the open
# flag and the port flags, whose data inputs hold their reset values until
# long after the release.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset.u_sync.count*", "u_reset.u_sync.open", "u_operand_stage.port_held", "u_spinor_stage.port_held"]
modes = ["func"]
reason = "the counter counts only after the last synchronizer stage rises, the open flag loads from the counter and the port flags from the open flag, so each loads its reset value while its clear releases"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside reset, asserted asynchronously and released by the reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "rst_n is held inactive while the chains shift; the reset synchronizer is off the chains"

# the streams keep their func budgets while the chains shift
[[timing.port]]
name = "op_t*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "spin_t*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "res_t*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.40]

# scan pins in func: a quarter of the period, their share in shift
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.25]

[power]
mode = "func"
