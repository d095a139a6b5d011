# ---------------------------------------------------------------------------
# mxu_tile_spare.toml
# Sign-off of the tile with spare cells
# ---------------------------------------------------------------------------

include = "signoff/mxu_tile.limits.toml"
design  = "designs/mxu_tile_spare.json"

[files]
synth = "build/mxu_tile_spare/1_synth.v"
def   = "build/mxu_tile_spare/final.def"
gds   = "build/mxu_tile_spare/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mxu_tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mxu_tile.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The tile holds no SRAM; the engine's SRAMs appear only in the bench, which
# tests the tile where it stands in the engine.
[[macro]]
name = "fakeram_256x128"

# ---------------------------------------------------------------------------
# Tile testbench
# ---------------------------------------------------------------------------

# Drives the tile's own ports, which reach inputs that the engine never sends:
# invalid activation words with a hop, plane gaps inside a group and a reset
# with busy chains.
[[extra_bench]]
top      = "mxu_tile_tb"
files    = ["tb/mxu_tile_tb.sv"]
plusargs = ["+test=activations", "+test=reset", "+test=gaps",
            "+test=general +seed=1", "+test=general +seed=2"]

# ---------------------------------------------------------------------------
# Port budgets, derived in the specification's section on the chain hop
# ---------------------------------------------------------------------------

[[timing.port]]
name      = "w_*"
input_ns  = [0.015, 0.45]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "e_*"
output_ns = [-0.035, 0.58]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "rst_n"
input_ns  = [0.0, 0.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_en"
input_ns  = [0.0, 0.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "test_mode"
input_ns  = [0.0, 0.6]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.73]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_in*"
modes     = ["shift"]
input_ns  = [0.0, 7.03]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.3]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ---------------------------------------------------------------------------
# Scan, added after synthesis
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "each scan chain leaves the tile through a lock-up latch on the falling edge"
