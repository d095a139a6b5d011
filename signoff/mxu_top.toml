# ---------------------------------------------------------------------------
# mxu_top.toml
# Sign-off configuration of the engine
# ---------------------------------------------------------------------------

include = "signoff/mxu_top.limits.toml"
design  = "designs/mxu_top.json"
patience = 3

[files]
synth = "build/mxu_top/1_synth.v"
def   = "build/mxu_top/final.def"
gds   = "build/mxu_top/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mxu_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mxu_top_shift.sdc"]

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "mxu_tile"
lef  = "build/mxu_tile/mxu_tile.lef"
gds  = "build/mxu_tile/final.gds"
lib  = { slow = "build/mxu_tile/mxu_tile_ss.lib", typical = "build/mxu_tile/mxu_tile_tt.lib", fast = "build/mxu_tile/mxu_tile_ff.lib" }

# ---------------------------------------------------------------------------
# Port budgets the specification leaves to the project
# ---------------------------------------------------------------------------

# Shift mode keeps the functional ports' budgets in ns, well inside its
# 10 ns period; the specification's budgets name the func mode only.
[[timing.port]]
name      = "wt_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "act_*"
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
input_ns  = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name      = "s_axi_*"
modes     = ["shift"]
input_ns  = [0.0, 0.90]
output_ns = [0.0, 0.90]

[[timing.port]]
name      = "irq"
modes     = ["shift"]
output_ns = [0.0, 0.90]

# In func mode the scan ports get 30% of the clk period, so that every port
# is timed; scan_in[9] and scan_out[9] belong to aclk and get 600 ps.
[[timing.port]]
name      = "scan_in*"
modes     = ["func"]
input_ns  = [0.0, 0.30]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.30]

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "both resets are asynchronous pins; each passes a two-stage synchronizer, and the raw pin gates only the port handshake outputs"

[[crossing]]
scheme = "other"
from   = ["rst_n", "aresetn"]
modes  = ["shift"]
reason = "shift mode holds both resets released by case analysis"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.job_request*", "u_control.load_request*", "u_control.job_done_toggle*", "u_control.load_done_toggle*", "u_clk_reset.*", "u_sequencer.engine_idle*"]
reason = "request and done toggles, the clk domain's reset level and the idle level cross through two-stage synchronizers"

[[crossing]]
scheme = "qualified"
from   = ["u_control.job_*_register*", "u_control.job_k_blocks_minus_one*", "u_control.job_channel_groups_minus_one*", "u_control.pixel_sets*", "u_control.load_bank_register*", "u_control.load_groups_register*"]
reason = "job and load fields are held stable while BUSY or LOADING is set, and the clk side copies them when its synchronized request toggle changes"

# ---------------------------------------------------------------------------
# Scan, added after synthesis
# ---------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
