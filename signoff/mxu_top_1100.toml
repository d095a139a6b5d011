# ---------------------------------------------------------------------------
# mxu_top_1100.toml
# Sign-off of the engine's 1.1 GHz grade
# ---------------------------------------------------------------------------

include = "signoff/mxu_top_1100.limits.toml"
design  = "designs/mxu_top_1100.json"
patience = 3

[files]
synth = "build/mxu_top_1100/1_synth.v"
def   = "build/mxu_top_1100/final.def"
gds   = "build/mxu_top_1100/final.gds"

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

# The func constraints take the grade's clk period from CLK_PERIOD_PS
[[mode]]
name = "func"
sdc  = ["constraints/mxu_top_func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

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
lef    = "build/mxu_tile_1100/mxu_tile.lef"
gds    = "build/mxu_tile_1100/final.gds"
lib    = { slow = "build/mxu_tile_1100/mxu_tile_ss.lib", typical = "build/mxu_tile_1100/mxu_tile_tt.lib", fast = "build/mxu_tile_1100/mxu_tile_ff.lib" }
report = "build/signoff/mxu_tile_1100/report.json"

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
input_ns  = [0.0, 0.27]

[[timing.port]]
name      = "scan_out*"
modes     = ["func"]
output_ns = [0.0, 0.27]

# ---------------------------------------------------------------------------
# Power
# ---------------------------------------------------------------------------

# Feed points on the M9 straps under the 16 um bumps, as the engine's power
# grid stage writes them (build/mxu_top_1100/reports/power_sources.toml, made by
# flow/top/pdn.tcl): two rows at a quarter and three quarters of the core
# height, 32.4 um apart, VDD and VSS alternating.
[power]
sources.VDD = [
  ["M9", 18.900, 27.547], ["M9", 18.900, 33.547], ["M9", 18.900, 39.547], ["M9", 13.500, 27.547],
  ["M9", 13.500, 33.547], ["M9", 13.500, 39.547], ["M9", 83.700, 27.547], ["M9", 83.700, 33.547],
  ["M9", 83.700, 39.547], ["M9", 78.300, 27.547], ["M9", 78.300, 33.547], ["M9", 78.300, 39.547],
  ["M9", 148.500, 27.547], ["M9", 148.500, 33.547], ["M9", 148.500, 39.547], ["M9", 143.100, 27.547],
  ["M9", 143.100, 33.547], ["M9", 143.100, 39.547], ["M9", 213.300, 27.547], ["M9", 213.300, 33.547],
  ["M9", 213.300, 39.547], ["M9", 207.900, 27.547], ["M9", 207.900, 33.547], ["M9", 207.900, 39.547],
  ["M9", 278.100, 27.547], ["M9", 278.100, 33.547], ["M9", 278.100, 39.547], ["M9", 272.700, 27.547],
  ["M9", 272.700, 33.547], ["M9", 272.700, 39.547], ["M9", 342.900, 27.547], ["M9", 342.900, 33.547],
  ["M9", 342.900, 39.547], ["M9", 337.500, 27.547], ["M9", 337.500, 33.547], ["M9", 337.500, 39.547],
  ["M9", 407.700, 27.547], ["M9", 407.700, 33.547], ["M9", 407.700, 39.547], ["M9", 402.300, 27.547],
  ["M9", 402.300, 33.547], ["M9", 402.300, 39.547], ["M9", 472.500, 27.547], ["M9", 472.500, 33.547],
  ["M9", 472.500, 39.547], ["M9", 467.100, 27.547], ["M9", 467.100, 33.547], ["M9", 467.100, 39.547],
  ["M9", 537.300, 27.547], ["M9", 537.300, 33.547], ["M9", 537.300, 39.547], ["M9", 531.900, 27.547],
  ["M9", 531.900, 33.547], ["M9", 531.900, 39.547], ["M9", 602.100, 27.547], ["M9", 602.100, 33.547],
  ["M9", 602.100, 39.547], ["M9", 596.700, 27.547], ["M9", 596.700, 33.547], ["M9", 596.700, 39.547],
  ["M9", 51.300, 93.562], ["M9", 51.300, 99.562], ["M9", 51.300, 105.562], ["M9", 45.900, 93.562],
  ["M9", 45.900, 99.562], ["M9", 45.900, 105.562], ["M9", 116.100, 93.562], ["M9", 116.100, 99.562],
  ["M9", 116.100, 105.562], ["M9", 110.700, 93.562], ["M9", 110.700, 99.562], ["M9", 110.700, 105.562],
  ["M9", 180.900, 93.562], ["M9", 180.900, 99.562], ["M9", 180.900, 105.562], ["M9", 175.500, 93.562],
  ["M9", 175.500, 99.562], ["M9", 175.500, 105.562], ["M9", 245.700, 93.562], ["M9", 245.700, 99.562],
  ["M9", 245.700, 105.562], ["M9", 240.300, 93.562], ["M9", 240.300, 99.562], ["M9", 240.300, 105.562],
  ["M9", 310.500, 93.562], ["M9", 310.500, 99.562], ["M9", 310.500, 105.562], ["M9", 305.100, 93.562],
  ["M9", 305.100, 99.562], ["M9", 305.100, 105.562], ["M9", 375.300, 93.562], ["M9", 375.300, 99.562],
  ["M9", 375.300, 105.562], ["M9", 369.900, 93.562], ["M9", 369.900, 99.562], ["M9", 369.900, 105.562],
  ["M9", 440.100, 93.562], ["M9", 440.100, 99.562], ["M9", 440.100, 105.562], ["M9", 434.700, 93.562],
  ["M9", 434.700, 99.562], ["M9", 434.700, 105.562], ["M9", 504.900, 93.562], ["M9", 504.900, 99.562],
  ["M9", 504.900, 105.562], ["M9", 499.500, 93.562], ["M9", 499.500, 99.562], ["M9", 499.500, 105.562],
  ["M9", 569.700, 93.562], ["M9", 569.700, 99.562], ["M9", 569.700, 105.562], ["M9", 564.300, 93.562],
  ["M9", 564.300, 99.562], ["M9", 564.300, 105.562], ["M9", 634.500, 93.562], ["M9", 634.500, 99.562],
  ["M9", 634.500, 105.562], ["M9", 629.100, 93.562], ["M9", 629.100, 99.562], ["M9", 629.100, 105.562],
]
sources.VSS = [
  ["M9", 54.000, 27.547], ["M9", 54.000, 33.547], ["M9", 54.000, 39.547], ["M9", 48.600, 27.547],
  ["M9", 48.600, 33.547], ["M9", 48.600, 39.547], ["M9", 43.200, 27.547], ["M9", 43.200, 33.547],
  ["M9", 43.200, 39.547], ["M9", 118.800, 27.547], ["M9", 118.800, 33.547], ["M9", 118.800, 39.547],
  ["M9", 113.400, 27.547], ["M9", 113.400, 33.547], ["M9", 113.400, 39.547], ["M9", 108.000, 27.547],
  ["M9", 108.000, 33.547], ["M9", 108.000, 39.547], ["M9", 183.600, 27.547], ["M9", 183.600, 33.547],
  ["M9", 183.600, 39.547], ["M9", 178.200, 27.547], ["M9", 178.200, 33.547], ["M9", 178.200, 39.547],
  ["M9", 172.800, 27.547], ["M9", 172.800, 33.547], ["M9", 172.800, 39.547], ["M9", 248.400, 27.547],
  ["M9", 248.400, 33.547], ["M9", 248.400, 39.547], ["M9", 243.000, 27.547], ["M9", 243.000, 33.547],
  ["M9", 243.000, 39.547], ["M9", 237.600, 27.547], ["M9", 237.600, 33.547], ["M9", 237.600, 39.547],
  ["M9", 313.200, 27.547], ["M9", 313.200, 33.547], ["M9", 313.200, 39.547], ["M9", 307.800, 27.547],
  ["M9", 307.800, 33.547], ["M9", 307.800, 39.547], ["M9", 302.400, 27.547], ["M9", 302.400, 33.547],
  ["M9", 302.400, 39.547], ["M9", 378.000, 27.547], ["M9", 378.000, 33.547], ["M9", 378.000, 39.547],
  ["M9", 372.600, 27.547], ["M9", 372.600, 33.547], ["M9", 372.600, 39.547], ["M9", 367.200, 27.547],
  ["M9", 367.200, 33.547], ["M9", 367.200, 39.547], ["M9", 442.800, 27.547], ["M9", 442.800, 33.547],
  ["M9", 442.800, 39.547], ["M9", 437.400, 27.547], ["M9", 437.400, 33.547], ["M9", 437.400, 39.547],
  ["M9", 432.000, 27.547], ["M9", 432.000, 33.547], ["M9", 432.000, 39.547], ["M9", 507.600, 27.547],
  ["M9", 507.600, 33.547], ["M9", 507.600, 39.547], ["M9", 502.200, 27.547], ["M9", 502.200, 33.547],
  ["M9", 502.200, 39.547], ["M9", 496.800, 27.547], ["M9", 496.800, 33.547], ["M9", 496.800, 39.547],
  ["M9", 572.400, 27.547], ["M9", 572.400, 33.547], ["M9", 572.400, 39.547], ["M9", 567.000, 27.547],
  ["M9", 567.000, 33.547], ["M9", 567.000, 39.547], ["M9", 561.600, 27.547], ["M9", 561.600, 33.547],
  ["M9", 561.600, 39.547], ["M9", 637.200, 27.547], ["M9", 637.200, 33.547], ["M9", 637.200, 39.547],
  ["M9", 631.800, 27.547], ["M9", 631.800, 33.547], ["M9", 631.800, 39.547], ["M9", 626.400, 27.547],
  ["M9", 626.400, 33.547], ["M9", 626.400, 39.547], ["M9", 21.600, 93.562], ["M9", 21.600, 99.562],
  ["M9", 21.600, 105.562], ["M9", 16.200, 93.562], ["M9", 16.200, 99.562], ["M9", 16.200, 105.562],
  ["M9", 10.800, 93.562], ["M9", 10.800, 99.562], ["M9", 10.800, 105.562], ["M9", 86.400, 93.562],
  ["M9", 86.400, 99.562], ["M9", 86.400, 105.562], ["M9", 81.000, 93.562], ["M9", 81.000, 99.562],
  ["M9", 81.000, 105.562], ["M9", 75.600, 93.562], ["M9", 75.600, 99.562], ["M9", 75.600, 105.562],
  ["M9", 151.200, 93.562], ["M9", 151.200, 99.562], ["M9", 151.200, 105.562], ["M9", 145.800, 93.562],
  ["M9", 145.800, 99.562], ["M9", 145.800, 105.562], ["M9", 140.400, 93.562], ["M9", 140.400, 99.562],
  ["M9", 140.400, 105.562], ["M9", 216.000, 93.562], ["M9", 216.000, 99.562], ["M9", 216.000, 105.562],
  ["M9", 210.600, 93.562], ["M9", 210.600, 99.562], ["M9", 210.600, 105.562], ["M9", 205.200, 93.562],
  ["M9", 205.200, 99.562], ["M9", 205.200, 105.562], ["M9", 280.800, 93.562], ["M9", 280.800, 99.562],
  ["M9", 280.800, 105.562], ["M9", 275.400, 93.562], ["M9", 275.400, 99.562], ["M9", 275.400, 105.562],
  ["M9", 270.000, 93.562], ["M9", 270.000, 99.562], ["M9", 270.000, 105.562], ["M9", 345.600, 93.562],
  ["M9", 345.600, 99.562], ["M9", 345.600, 105.562], ["M9", 340.200, 93.562], ["M9", 340.200, 99.562],
  ["M9", 340.200, 105.562], ["M9", 334.800, 93.562], ["M9", 334.800, 99.562], ["M9", 334.800, 105.562],
  ["M9", 410.400, 93.562], ["M9", 410.400, 99.562], ["M9", 410.400, 105.562], ["M9", 405.000, 93.562],
  ["M9", 405.000, 99.562], ["M9", 405.000, 105.562], ["M9", 399.600, 93.562], ["M9", 399.600, 99.562],
  ["M9", 399.600, 105.562], ["M9", 475.200, 93.562], ["M9", 475.200, 99.562], ["M9", 475.200, 105.562],
  ["M9", 469.800, 93.562], ["M9", 469.800, 99.562], ["M9", 469.800, 105.562], ["M9", 464.400, 93.562],
  ["M9", 464.400, 99.562], ["M9", 464.400, 105.562], ["M9", 540.000, 93.562], ["M9", 540.000, 99.562],
  ["M9", 540.000, 105.562], ["M9", 534.600, 93.562], ["M9", 534.600, 99.562], ["M9", 534.600, 105.562],
  ["M9", 529.200, 93.562], ["M9", 529.200, 99.562], ["M9", 529.200, 105.562], ["M9", 604.800, 93.562],
  ["M9", 604.800, 99.562], ["M9", 604.800, 105.562], ["M9", 599.400, 93.562], ["M9", 599.400, 99.562],
  ["M9", 599.400, 105.562], ["M9", 594.000, 93.562], ["M9", 594.000, 99.562], ["M9", 594.000, 105.562],
]

# ---------------------------------------------------------------------------
# Netlist structure
# ---------------------------------------------------------------------------

[[allow]]
what   = "latch"
names  = ["*lockup*"]
reason = "chain 8 passes through a lock-up latch on the falling edge wherever it changes clock branch"

[[allow]]
what   = "unread_input"
names  = ["s_axi_awprot", "s_axi_arprot"]
reason = "the register file ignores the AXI protection attributes (Monteria-MXU Interface, section 2.1)"

# No register has a writable field above bit 15 (PIXEL_SETS is the widest),
# and reserved bits are not stored (Monteria-MXU Interface, section 4.1).
[[allow]]
what   = "unread_input"
names  = [
  "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
  "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
  "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
  "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
]
reason = "write data bits 31 to 16 fall only on reserved bits, which writes ignore"

# ---------------------------------------------------------------------------
# Clock-domain crossings
# ---------------------------------------------------------------------------

# aresetn also gates the AXI4-Lite valid and ready outputs. Those gates lead
# only to output ports, so they are no crossing into a register.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_clk_reset_sync.u_sync.stage1"]
reason = "rst_n enters the clk domain only through the two-stage reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["aresetn"]
to     = ["u_aclk_reset_sync.u_sync.stage1", "u_control.u_abort_sync.stage1"]
reason = "aresetn enters the aclk domain through its two-stage reset synchronizer, and reaches clk as the abort level through a two-stage synchronizer of its own"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.job_request", "u_control.load_request"]
to     = ["u_control.u_job_request_sync.stage1", "u_control.u_load_request_sync.stage1"]
reason = "job and load request toggles cross from aclk to clk through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.job_done_toggle", "u_control.load_done_toggle"]
to     = ["u_control.u_job_done_sync.stage1", "u_control.u_load_done_sync.stage1"]
reason = "job and load done toggles return from clk to aclk through two-stage synchronizers"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clk_reset_sync.u_sync.stage2", "u_sequencer.aborting"]
to     = ["u_control.u_clk_reset_sync.stage1", "u_control.u_engine_idle_sync.stage1"]
reason = "the clk domain's synchronized reset and its idle level reach aclk as levels through two-stage synchronizers, for STATUS.ENGINE_RESET"

[[crossing]]
scheme = "qualified"
from   = [
  "u_control.job_k_blocks_minus_one", "u_control.job_channel_groups_minus_one",
  "u_control.job_bank_register", "u_control.job_clear_register", "u_control.job_drain_register",
  "u_control.pixel_sets", "u_control.load_bank_register", "u_control.load_groups_register",
]
to     = [
  "u_control.job_k_blocks", "u_control.job_channel_groups", "u_control.job_bank",
  "u_control.job_clear", "u_control.job_drain", "u_control.job_pixel_sets",
  "u_control.load_bank", "u_control.load_groups",
]
reason = "job and load fields are held stable while BUSY or LOADING is set, and the clk side copies them when its synchronized request toggle changes"

# ---------------------------------------------------------------------------
# Scan, added after synthesis
# ---------------------------------------------------------------------------

# The RTL ties each tile's scan_in pins to 0, and the flow connects them to
# the chains. The tile reads them only while scan_en is 1, which its own
# sign-off proves, so they are held at the RTL's 0 for the comparison.
[[inserted]]
hold   = { scan_en = 0, test_mode = 0, "mxu_tile/scan_in" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, through the tiles' scan pins"

# ---------------------------------------------------------------------------
# Faults of the region hold and the stream reset gating
# ---------------------------------------------------------------------------

# Each patch puts back one fault of the engine's sources into the patched
# copy that the bench reads, and the bench must fail on it.
[[fault]]
patch = "tests/cases/faults/region_reserve_wins.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/stream_raw_rst_n.patch"
fails = "bench"
