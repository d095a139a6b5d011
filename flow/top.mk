# ---------------------------------------------------------------------------
# top.mk
# mxu_top stages from synthesis to placement
# ---------------------------------------------------------------------------

TOP     := mxu_top
TOP_DIR := $(BUILD)/$(TOP)
TOP_SDC := constraints/mxu_top_func.sdc
TOP_RTL := $(addprefix rtl/,mxu_pkg.sv mxu_sync.sv mxu_reset_sync.sv mxu_clock_gate.sv \
                            mxu_sram.sv mxu_control.sv mxu_loader.sv mxu_act_writer.sv \
                            mxu_sequencer.sv mxu_launch.sv mxu_output.sv mxu_row_pipe.sv \
                            mxu_top.sv)

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The tile by the views that its own flow writes, the SRAM by the kit's
# views. The SRAM has a typical view only, which serves both corners.
TOP_TILE_LEF     := $(TILE_DIR)/$(TILE).lef
TOP_TILE_SS_LIB  := $(TILE_DIR)/$(TILE)_ss.lib
TOP_TILE_FF_LIB  := $(TILE_DIR)/$(TILE)_ff.lib
TOP_TILE_CHAINS  := $(TILE_DIR)/reports/6_scan_stitch.txt
TOP_TILE_VIEWS   := $(TOP_TILE_LEF) $(TOP_TILE_SS_LIB) $(TOP_TILE_FF_LIB)
TOP_SRAM_LEF     := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
TOP_SRAM_LIB     := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

TOP_CELL_LEF     := $(CELL_LEF) $(TOP_SRAM_LEF) $(TOP_TILE_LEF)
TOP_SLOW_LIBS    := $(SLOW_LIBS) $(TOP_SRAM_LIB) $(TOP_TILE_SS_LIB)

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

# Synthesis: late derate, 5% over that of the constraints
TOP_SYNTH_DERATE   := 1.10

# Outline: tile row with 8 um channels, 5 um north margin for the clock
# H-tree and the signals across the row, and west and east regions sized
# for the specification's 52% utilization. Scan, repair and taps grew the
# synthesized cell area 1.84 times by placement; the clock tree and hold
# buffers come on top, so the regions are sized for twice that area.
TOP_SITE           := asap7sc7p5t
TOP_CHANNEL_WIDTH  := 8.0
TOP_SOUTH_MARGIN   := 0.5
TOP_NORTH_MARGIN   := 5.0
TOP_UTILIZATION    := 0.52
TOP_CELL_GROWTH    := 2.0

# Macro spacing in microns: halo, SRAM pin channel of a face-to-face pair,
# and the launch, capture, result port and loader strips
TOP_HALO_X         := 1.08
TOP_HALO_Y         := 0.54
TOP_SRAM_CHANNEL   := 8.0
TOP_LAUNCH_WIDTH   := 8.0
TOP_CAPTURE_WIDTH  := 6.0
TOP_PORT_WIDTH     := 8.0
TOP_LOADER_WIDTH   := 10.0

# Taps and the row pipeline's fences at the north end of the channels
TOP_TAP_CELL       := TAPCELL_ASAP7_75t_R
TOP_TAP_DISTANCE   := 25
TOP_CHANNEL_FENCE  := 20.0

# Power grid: M5 and M6 straps, M7 straps, and the M8 and M9 mesh with
# its bumps
TOP_GRID_PITCH     := 5.4
TOP_M7_PITCH       := 10.8
TOP_MESH_PITCH     := 5.4
TOP_MESH_WIDTH     := 1.6
TOP_BUMP_PITCH     := 32.4

# Placement
TOP_SIGNAL_LAYERS  := M2-M7
TOP_CLOCK_LAYERS   := M4-M7
TOP_PLACE_DENSITY  := 0.60

# Scan: chains 0 to 7 through the tiles, chain 8 of the engine's own clk
# registers and chain 9 of its aclk registers, with the clk chains within
# 10% of each other. The tiles' scan outputs have lock-up latches of their
# own, and no chain crosses between domains, so the engine adds none.
TOP_SCAN_FROM      := DFFHQN
TOP_SCAN_TO        := SDFH
TOP_SCAN_BALANCE   := 0.10

# Settings of each stage, which the stage scripts read
TOP_FLOORPLAN      := TOP_SITE TOP_CHANNEL_WIDTH TOP_SOUTH_MARGIN TOP_NORTH_MARGIN \
                      TOP_UTILIZATION TOP_CELL_GROWTH TOP_HALO_X TOP_HALO_Y \
                      TOP_SRAM_CHANNEL TOP_LAUNCH_WIDTH TOP_CAPTURE_WIDTH TOP_PORT_WIDTH \
                      TOP_LOADER_WIDTH TOP_TAP_CELL TOP_TAP_DISTANCE TOP_CHANNEL_FENCE
TOP_SWAP           := TOP_SCAN_FROM TOP_SCAN_TO
TOP_GRID           := TOP_GRID_PITCH TOP_M7_PITCH TOP_MESH_PITCH TOP_MESH_WIDTH \
                      TOP_BUMP_PITCH TOP_HALO_X TOP_HALO_Y
TOP_GLOBAL         := TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS TOP_PLACE_DENSITY
TOP_STITCH         := TOP_SCAN_BALANCE
TOP_LAYOUT         := VTS LAYOUT_BARRED THREADS $(TOOL_VERSIONS)

# Engine scripts read the TOP_ names, shared scripts these. The values are
# private to the stages, so that a tile stage made on the way keeps its own
# (make passes a pattern's values on to prerequisites, and exports no
# private ones of a pattern).
TOP_STAGES := $(addprefix $(TOP_DIR)/,2_floorplan.odb 3_scan_swap.odb 4_power_grid.odb \
                5_global_place.odb 6_scan_stitch.odb 7_place.odb 7_place.png)
$(TOP_STAGES): private export DESIGN              := $(TOP)
$(TOP_STAGES): private export SDC_FILE            := $(TOP_SDC)
$(TOP_STAGES): private export CELL_LEF            := $(TOP_CELL_LEF)
$(TOP_STAGES): private export CORNER_LIBS         := $(TOP_SLOW_LIBS)
$(TOP_STAGES): private export DONT_USE            := $(LAYOUT_BARRED)
$(TOP_STAGES): private export SCAN_FROM           := $(TOP_SCAN_FROM)
$(TOP_STAGES): private export SCAN_TO             := $(TOP_SCAN_TO)
$(TOP_STAGES): private export PLACE_SIGNAL_LAYERS := $(TOP_SIGNAL_LAYERS)
$(TOP_STAGES): private export PLACE_CLOCK_LAYERS  := $(TOP_CLOCK_LAYERS)
$(TOP_STAGES): private export PLACE_DENSITY       := $(TOP_PLACE_DENSITY)
$(TOP_STAGES): private export TOP_TILE_CHAINS     := $(TOP_TILE_CHAINS)
export $(TOP_FLOORPLAN) $(TOP_GRID) $(TOP_STITCH)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: top top-synth top-floorplan top-scan-swap top-power-grid \
        top-global-place top-scan-stitch top-place top-picture

top:              top-picture
top-synth:        $(TOP_DIR)/1_synth.v
top-floorplan:    $(TOP_DIR)/2_floorplan.odb
top-scan-swap:    $(TOP_DIR)/3_scan_swap.odb
top-power-grid:   $(TOP_DIR)/4_power_grid.odb
top-global-place: $(TOP_DIR)/5_global_place.odb
top-scan-stitch:  $(TOP_DIR)/6_scan_stitch.odb
top-place:        $(TOP_DIR)/7_place.odb
top-picture:      $(TOP_DIR)/7_place.png

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

TOP_KEYS := $(TOP_DIR)/keys

# Synthesis, with the tile and the SRAM as cells of their Liberty, which
# come after the kit's
$(TOP_KEYS)/1_synth.key: $(TOP_TILE_VIEWS) FORCE
	$(call stage_key,$@,VTS SYNTH_BARRED THREADS TOP_SYNTH_DERATE $(TOOL_VERSIONS), \
	  $(TOP_RTL) $(TOP_SDC) $(TOP_SRAM_LIB) $(TOP_TILE_SS_LIB) tools/synth.tcl tools/tools.mk)

$(TOP_DIR)/1_synth.v: private SLOW_LIBS := $(TOP_SLOW_LIBS)
$(TOP_DIR)/1_synth.v: $(TOP_KEYS)/1_synth.key
	$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_SDC),$(TOP_DIR),$(TOP_SYNTH_DERATE))

# Floorplan: outline, macros, fences, taps and pins, then copies of the
# shared reset gates for the ports and the far loads
$(TOP_KEYS)/2_floorplan.key: $(TOP_DIR)/1_synth.v FORCE
	$(call stage_key,$@,$(TOP_LAYOUT) $(TOP_FLOORPLAN), \
	  $(TOP_DIR)/1_synth.v $(TOP_TILE_LEF) $(TOP_TILE_SS_LIB) $(TOP_SRAM_LEF) \
	  flow/load.tcl flow/top/stage_floorplan.tcl flow/top/gate_copies.tcl \
	  flow/top/floorplan.tcl flow/top/queries.tcl)

$(TOP_DIR)/2_floorplan.odb: $(TOP_KEYS)/2_floorplan.key
	$(call layout,flow/top/stage_floorplan.tcl,$(TOP_DIR),2_floorplan,1_synth.v)

# Scan flops in place of plain flops
$(TOP_KEYS)/3_scan_swap.key: $(TOP_DIR)/2_floorplan.odb FORCE
	$(call stage_key,$@,$(TOP_SWAP), \
	  $(TOP_KEYS)/2_floorplan.key flow/load.tcl flow/scan_swap.tcl)

$(TOP_DIR)/3_scan_swap.odb: $(TOP_KEYS)/3_scan_swap.key
	$(call layout,flow/scan_swap.tcl,$(TOP_DIR),3_scan_swap,2_floorplan.odb)

# Fences again after the swap, and the power grid from the rails to the M9
# mesh
$(TOP_KEYS)/4_power_grid.key: $(TOP_DIR)/3_scan_swap.odb FORCE
	$(call stage_key,$@,$(TOP_GRID), \
	  $(TOP_KEYS)/3_scan_swap.key flow/load.tcl flow/top/stage_power_grid.tcl \
	  flow/top/pdn.tcl flow/top/queries.tcl)

$(TOP_DIR)/4_power_grid.odb: $(TOP_KEYS)/4_power_grid.key
	$(call layout,flow/top/stage_power_grid.tcl,$(TOP_DIR),4_power_grid,3_scan_swap.odb)

# Global placement
$(TOP_KEYS)/5_global_place.key: $(TOP_DIR)/4_power_grid.odb FORCE
	$(call stage_key,$@,$(TOP_GLOBAL), \
	  $(TOP_KEYS)/4_power_grid.key $(TOP_SDC) flow/load.tcl flow/global_place.tcl)

$(TOP_DIR)/5_global_place.odb: $(TOP_KEYS)/5_global_place.key
	$(call layout,flow/global_place.tcl,$(TOP_DIR),5_global_place,4_power_grid.odb)

# Scan chains: through the tiles, then the engine's own by domain
$(TOP_KEYS)/6_scan_stitch.key: $(TOP_DIR)/5_global_place.odb FORCE
	$(call stage_key,$@,$(TOP_STITCH), \
	  $(TOP_KEYS)/5_global_place.key $(TOP_TILE_CHAINS) flow/load.tcl \
	  flow/top/stage_scan_stitch.tcl flow/top/queries.tcl)

$(TOP_DIR)/6_scan_stitch.odb: $(TOP_KEYS)/6_scan_stitch.key
	$(call layout,flow/top/stage_scan_stitch.tcl,$(TOP_DIR),6_scan_stitch,5_global_place.odb)

# Repair, detailed placement, the timing report at the slow corner and the
# floorplan figures
$(TOP_KEYS)/7_place.key: $(TOP_DIR)/6_scan_stitch.odb FORCE
	$(call stage_key,$@,, \
	  $(TOP_KEYS)/6_scan_stitch.key $(TOP_SDC) flow/load.tcl flow/report.tcl \
	  flow/top/stage_place.tcl flow/top/figures.tcl flow/top/queries.tcl)

$(TOP_DIR)/7_place.odb: $(TOP_KEYS)/7_place.key
	$(call layout,flow/top/stage_place.tcl,$(TOP_DIR),7_place,6_scan_stitch.odb)

# Picture
$(TOP_KEYS)/7_place_picture.key: $(TOP_DIR)/7_place.odb FORCE
	$(call stage_key,$@,,$(TOP_KEYS)/7_place.key flow/picture.tcl)

$(TOP_DIR)/7_place.png: $(TOP_KEYS)/7_place_picture.key
	$(call picture,$(TOP_DIR)/7_place.def,$@)
