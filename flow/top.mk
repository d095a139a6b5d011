# ---------------------------------------------------------------------------
# top.mk
# mxu_top stages from synthesis to GDS and hand-off views
# ---------------------------------------------------------------------------

TOP     := mxu_top
TOP_DIR := $(BUILD)/$(TOP)$(GRADE:%=_%)
TOP_SDC := constraints/mxu_top_func.sdc
TOP_RTL_FILES := $(addprefix rtl/,mxu_pkg.sv mxu_sync.sv mxu_reset_sync.sv mxu_clock_gate.sv \
                                  mxu_sram.sv mxu_control.sv mxu_loader.sv mxu_act_writer.sv \
                                  mxu_sequencer.sv mxu_launch.sv mxu_output.sv mxu_row_pipe.sv \
                                  mxu_top.sv)

# The sources as they stand, or a patched copy and the stamp that makes it
TOP_RTL     := $(TOP_RTL_FILES)
TOP_SOURCES :=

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
TOP_FAST_LIBS    := $(FAST_LIBS) $(TOP_SRAM_LIB) $(TOP_TILE_FF_LIB)

# The tile's routed run gives its mean insertion delay at each corner
TOP_TILE_SUMMARY := $(TILE_DIR)/reports/10_route.summary.txt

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
# its bumps. The M7 pitch is the nearest to the one given that divides the
# tile pitch.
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
# own. Chain 8 is ordered by placement and gets a lock-up latch wherever it
# changes clock branch; a flop on another branch counts the penalty in um
# further away, which keeps those changes to a few dozen.
TOP_SCAN_FROM      := DFFHQN
TOP_SCAN_TO        := SDFH
TOP_SCAN_BALANCE   := 0.10
TOP_SCAN_BRANCH_PENALTY := 30
TOP_LOCKUP_LATCH   := DLLx1_ASAP7_75t_R

# Clock: the engine's tree from LVT buffers with clock wires estimated on
# M5 and M6, the H-tree of the tile pins, and the SRAM pins the advance
# ahead of the engine's registers. The skew bound is the engine's own,
# inside the 35 ps between its registers and the tiles'.
TOP_CLOCK_TREE_ROOT_CELL := BUFx12f_ASAP7_75t_L
TOP_CLOCK_TREE_CELLS     := BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                            BUFx12f_ASAP7_75t_L
TOP_CLOCK_ROOT_CELL      := BUFx16f_ASAP7_75t_L
TOP_CLOCK_TRUNK_CELL     := BUFx12f_ASAP7_75t_L
TOP_CLOCK_MATCH_CELLS    := BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L \
                            BUFx6f_ASAP7_75t_L
TOP_CLOCK_WIRE_LAYERS    := M5 M6
TOP_ESTIMATE_RULES       := $(call estimate_from_rules,$(PLATFORM_DIR)/rcx_patterns.rules)
TOP_CLOCK_SKEW           := 25
TOP_CLOCK_BOUNDS         := $(call clock_skew_bound,$(TOP_CLOCK_SKEW))
TOP_CLOCK_MATCH          := 5
TOP_CLOCK_DELAY_LIMIT    := 16
TOP_CLOCK_REPAIR         := $(call clock_tree_repair,$(TOP_CLOCK_SKEW))
TOP_SRAM_ADVANCE         := 40
TOP_SRAM_CLOCK_REACH     := 60
TOP_CLOCK_SRAM_CELL      := BUFx6f_ASAP7_75t_L

# Repair margins in ps. The hold margin covers the change from estimated
# to extracted wires and what flat timing loses against the tile's views
# (4 to 6 ps). Hold repair may also use the kit's delay cells.
TOP_SETUP_MARGIN   := 0
TOP_HOLD_MARGIN    := 15
TOP_HOLD_CELLS     := $(foreach vt,$(VTS),HB*_ASAP7_75t_$(vt))

# Routing: capacity kept back on every signal layer for the detailed router
TOP_ROUTE_ADJUSTMENT := 0.25

# ECO: each mode with its own constraints. The ECO's own extraction read
# hold at FF up to 2.5 ps above sign-off's (run record of the ECO stage), so
# an end with under 3 ps of hold slack counts as failing.
TOP_ECO_MODES          := func constraints/mxu_top_func.sdc shift constraints/mxu_top_shift.sdc
TOP_ECO_HOLD_GUARD     := 3
TOP_ECO_KEEP_PLACEMENT := $(call keep_placement)
TOP_ECO_CASE_SLEW       :=

# Buffer behind an input port whose own buffer the repairs merged away
TOP_PORT_BUFFER_CELL := BUFx3_ASAP7_75t_L

# Fillers of each threshold flavour, and the reach of a tap along a row
TOP_FILL_CELLS     := $(foreach vt,$(VTS),$(foreach cell,DECAPx10 DECAPx6 DECAPx4 \
                        DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
TOP_TAP_REACH      := 30

# GDS: the kit's cell layouts, the tile's own GDS in place of its abstract,
# and the SRAM, which the kit gives no layout and which stays an empty cell
# for its LEF pins to stand for
TOP_CELL_GDS       := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
TOP_BLOCK_GDS      := $(TILE_DIR)/final.gds
TOP_EMPTY_CELLS    := fakeram_256x128

# Settings of each stage, which the stage scripts read
TOP_FLOORPLAN      := TOP_SITE TOP_CHANNEL_WIDTH TOP_SOUTH_MARGIN TOP_NORTH_MARGIN \
                      TOP_UTILIZATION TOP_CELL_GROWTH TOP_HALO_X TOP_HALO_Y \
                      TOP_SRAM_CHANNEL TOP_LAUNCH_WIDTH TOP_CAPTURE_WIDTH TOP_PORT_WIDTH \
                      TOP_LOADER_WIDTH TOP_TAP_CELL TOP_TAP_DISTANCE TOP_CHANNEL_FENCE
TOP_SWAP           := TOP_SCAN_FROM TOP_SCAN_TO
TOP_GRID           := TOP_GRID_PITCH TOP_M7_PITCH TOP_MESH_PITCH TOP_MESH_WIDTH \
                      TOP_BUMP_PITCH TOP_HALO_X TOP_HALO_Y
TOP_GLOBAL         := TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS TOP_PLACE_DENSITY
TOP_STITCH         := TOP_SCAN_BALANCE TOP_SCAN_BRANCH_PENALTY TOP_LOCKUP_LATCH
TOP_TREE           := TOP_ESTIMATE_RULES TOP_CLOCK_TREE_ROOT_CELL TOP_CLOCK_TREE_CELLS \
                      TOP_CLOCK_ROOT_CELL TOP_CLOCK_TRUNK_CELL TOP_CLOCK_MATCH_CELLS \
                      TOP_CLOCK_SRAM_CELL TOP_CLOCK_WIRE_LAYERS TOP_CLOCK_BOUNDS \
                      TOP_CLOCK_MATCH TOP_CLOCK_DELAY_LIMIT TOP_SRAM_ADVANCE \
                      TOP_SRAM_CLOCK_REACH TOP_SETUP_MARGIN TOP_HOLD_MARGIN \
                      TOP_HOLD_CELLS TOP_TILE_SUMMARY
TOP_GLOBAL_ROUTE   := TOP_ESTIMATE_RULES TOP_CLOCK_WIRE_LAYERS TOP_CLOCK_REPAIR TOP_CLOCK_MATCH \
                      TOP_CLOCK_MATCH_CELLS TOP_CLOCK_DELAY_LIMIT TOP_SRAM_ADVANCE \
                      TOP_SRAM_CLOCK_REACH TOP_ROUTE_ADJUSTMENT TOP_PORT_BUFFER_CELL \
                      TOP_SETUP_MARGIN TOP_HOLD_MARGIN TOP_HOLD_CELLS TOP_TILE_SUMMARY
TOP_ROUTE          := TOP_FILL_CELLS TOP_TAP_REACH TOP_TILE_SUMMARY
TOP_LAYOUT         := VTS LAYOUT_BARRED THREADS $(TOOL_VERSIONS) $(GRADE_SETTINGS)

# Files that a grade's floorplan reads beside the netlist
TOP_FLOORPLAN_FILES :=

# Database that the scan chains are stitched on, which a level with spare
# cells changes to that of its spare-cell stage
TOP_STITCH_INPUT := 5_global_place

include $(GRADE:%=flow/grade_%/top.mk)

# Engine scripts read the TOP_ names, shared scripts these. The values are
# private to the stages, so that a tile stage made on the way keeps its own
# (make passes a pattern's values on to prerequisites, and exports no
# private ones of a pattern).
TOP_STAGES := $(addprefix $(TOP_DIR)/,2_floorplan.odb 3_scan_swap.odb 4_power_grid.odb \
                5_global_place.odb 5_spare_cells.odb 6_scan_stitch.odb 7_place.odb 7_place.png \
                8_clock_tree.odb 9_global_route.odb 10_route.odb)
$(TOP_STAGES): private export DESIGN              := $(TOP)
$(TOP_STAGES): private export SDC_FILE            := $(TOP_SDC)
$(TOP_STAGES): private export CELL_LEF            := $(TOP_CELL_LEF)
$(TOP_STAGES): private export CORNER_LIBS         := $(TOP_SLOW_LIBS)
$(TOP_STAGES): private export FAST_CORNER_LIBS    := $(TOP_FAST_LIBS)
$(TOP_STAGES): private export DONT_USE            := $(LAYOUT_BARRED)
$(TOP_STAGES): private export SCAN_FROM           := $(TOP_SCAN_FROM)
$(TOP_STAGES): private export SCAN_TO             := $(TOP_SCAN_TO)
$(TOP_STAGES): private export PLACE_SIGNAL_LAYERS := $(TOP_SIGNAL_LAYERS)
$(TOP_STAGES): private export PLACE_CLOCK_LAYERS  := $(TOP_CLOCK_LAYERS)
$(TOP_STAGES): private export PLACE_DENSITY       := $(TOP_PLACE_DENSITY)
$(TOP_STAGES): private export TOP_TILE_CHAINS     := $(TOP_TILE_CHAINS)
export $(TOP_FLOORPLAN) $(TOP_GRID) $(TOP_STITCH) $(TOP_TREE) $(TOP_GLOBAL_ROUTE) $(TOP_ROUTE)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: top top-synth top-floorplan top-scan-swap top-power-grid \
        top-global-place top-scan-stitch top-place top-picture top-clock-tree \
        top-global-route top-route top-final top-gds top-final-picture

top:              top-picture top-gds top-final-picture
top-synth:        $(TOP_DIR)/1_synth.v
top-floorplan:    $(TOP_DIR)/2_floorplan.odb
top-scan-swap:    $(TOP_DIR)/3_scan_swap.odb
top-power-grid:   $(TOP_DIR)/4_power_grid.odb
top-global-place: $(TOP_DIR)/5_global_place.odb
top-scan-stitch:  $(TOP_DIR)/6_scan_stitch.odb
top-place:        $(TOP_DIR)/7_place.odb
top-picture:      $(TOP_DIR)/7_place.png
top-clock-tree:   $(TOP_DIR)/8_clock_tree.odb
top-global-route: $(TOP_DIR)/9_global_route.odb
top-route:        $(TOP_DIR)/10_route.odb
top-final:        $(TOP_DIR)/final.def
top-gds:          $(TOP_DIR)/final.gds
top-final-picture: $(TOP_DIR)/final.png

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

TOP_KEYS := $(TOP_DIR)/keys

# Synthesis, with the tile and the SRAM as cells of their Liberty, which
# come after the kit's
$(TOP_KEYS)/1_synth.key: $(TOP_TILE_VIEWS) $(TOP_SOURCES) FORCE
	$(call stage_key,$@,VTS SYNTH_BARRED THREADS TOP_SYNTH_DERATE $(TOOL_VERSIONS) $(GRADE_SETTINGS), \
	  $(TOP_RTL) $(TOP_SDC) $(TOP_SRAM_LIB) $(TOP_TILE_SS_LIB) tools/synth.tcl tools/tools.mk)

$(TOP_DIR)/1_synth.v: private SLOW_LIBS := $(TOP_SLOW_LIBS)
$(TOP_DIR)/1_synth.v: $(TOP_KEYS)/1_synth.key
	$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_SDC),$(TOP_DIR),$(TOP_SYNTH_DERATE))

# Floorplan: outline, macros, fences, taps and pins, then copies of the
# shared reset gates for the ports and the far loads
$(TOP_KEYS)/2_floorplan.key: $(TOP_DIR)/1_synth.v $(TOP_FLOORPLAN_FILES) FORCE
	$(call stage_key,$@,$(TOP_LAYOUT) $(TOP_FLOORPLAN), \
	  $(TOP_DIR)/1_synth.v $(TOP_TILE_LEF) $(TOP_TILE_SS_LIB) $(TOP_SRAM_LEF) $(TOP_FLOORPLAN_FILES) \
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

# Spare-cell clusters among the placed registers, where a level has them
ifneq ($(TOP_SPARE_CELLS),)
$(TOP_KEYS)/5_spare_cells.key: $(TOP_DIR)/5_global_place.odb FORCE
	$(call stage_key,$@,$(TOP_SPARES), \
	  $(TOP_KEYS)/5_global_place.key flow/load.tcl flow/spare_cells.tcl)

$(TOP_DIR)/5_spare_cells.odb: private export SPARE_CELLS    := $(TOP_SPARE_CELLS)
$(TOP_DIR)/5_spare_cells.odb: private export SPARE_TIE_HIGH := $(TOP_SPARE_TIE_HIGH)
$(TOP_DIR)/5_spare_cells.odb: private export SPARE_TIE_LOW  := $(TOP_SPARE_TIE_LOW)
$(TOP_DIR)/5_spare_cells.odb: private export SPARE_UNITS    := $(TOP_SPARE_UNITS)
$(TOP_DIR)/5_spare_cells.odb: private export SPARE_FILL     := $(TOP_SPARE_FILL)
$(TOP_DIR)/5_spare_cells.odb: private export SPARE_ROW_BLOCK := $(TOP_SPARE_ROW_BLOCK)
$(TOP_DIR)/5_spare_cells.odb: $(TOP_KEYS)/5_spare_cells.key
	$(call layout,flow/spare_cells.tcl,$(TOP_DIR),5_spare_cells,5_global_place.odb)

.PHONY: top-spare-cells top-spare-picture
top-spare-cells: $(TOP_DIR)/5_spare_cells.odb
top-spare-picture: $(TOP_DIR)/spare_cells.png

# Picture of the routed level with its spare clusters marked
$(TOP_KEYS)/spare_picture.key: $(TOP_DIR)/final.def FORCE
	$(call stage_key,$@,,$(TOP_KEYS)/11_eco.key flow/spare_picture.tcl)

$(TOP_DIR)/spare_cells.png: private export CELL_LEF := $(TOP_CELL_LEF)
$(TOP_DIR)/spare_cells.png: $(TOP_KEYS)/spare_picture.key
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF='$(TOP_DIR)/final.def' PICTURE_PNG='$@' PICTURE_LABEL=9 PICTURE_WIDTH=1600 \
	openroad -gui -threads 1 -no_splash -no_init -exit flow/spare_picture.tcl \
	  > $(TOP_DIR)/logs/spare_picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/spare_picture.log; exit 1; }
endif

# Scan chains: through the tiles, then the engine's own by domain
$(TOP_KEYS)/6_scan_stitch.key: $(TOP_DIR)/$(TOP_STITCH_INPUT).odb FORCE
	$(call stage_key,$@,$(TOP_STITCH), \
	  $(TOP_KEYS)/$(TOP_STITCH_INPUT).key $(TOP_TILE_CHAINS) flow/load.tcl \
	  flow/top/stage_scan_stitch.tcl flow/top/queries.tcl)

$(TOP_DIR)/6_scan_stitch.odb: $(TOP_KEYS)/6_scan_stitch.key
	$(call layout,flow/top/stage_scan_stitch.tcl,$(TOP_DIR),6_scan_stitch,$(TOP_STITCH_INPUT).odb)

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

# Engine clock tree, tile H-tree and SRAM clock pins, setup repair at the
# slow corner and hold repair at the fast one
$(TOP_KEYS)/8_clock_tree.key: $(TOP_DIR)/7_place.odb FORCE
	$(call stage_key,$@,$(TOP_TREE), \
	  $(TOP_KEYS)/7_place.key $(TOP_SDC) $(TOP_TILE_FF_LIB) $(TOP_TILE_SUMMARY) \
	  flow/load_corners.tcl flow/report.tcl flow/tree_report.tcl \
	  flow/top/stage_clock_tree.tcl flow/top/clock.tcl flow/top/clock_figures.tcl \
	  flow/top/clock_cells.tcl flow/top/figures.tcl flow/top/queries.tcl)

$(TOP_DIR)/8_clock_tree.odb: $(TOP_KEYS)/8_clock_tree.key
	$(call layout,flow/top/stage_clock_tree.tcl,$(TOP_DIR),8_clock_tree,7_place.odb)

# Global routing and repair on its estimates
$(TOP_KEYS)/9_global_route.key: $(TOP_DIR)/8_clock_tree.odb FORCE
	$(call stage_key,$@,$(TOP_GLOBAL_ROUTE), \
	  $(TOP_KEYS)/8_clock_tree.key flow/load_corners.tcl flow/report.tcl flow/tree_report.tcl \
	  flow/top/stage_global_route.tcl flow/top/clock_figures.tcl flow/top/clock_cells.tcl \
	  flow/top/figures.tcl flow/top/queries.tcl)

$(TOP_DIR)/9_global_route.odb: $(TOP_KEYS)/9_global_route.key
	$(call layout,flow/top/stage_global_route.tcl,$(TOP_DIR),9_global_route,8_clock_tree.odb)

# Fillers, detailed routing and the routed checks
$(TOP_KEYS)/10_route.key: $(TOP_DIR)/9_global_route.odb FORCE
	$(call stage_key,$@,$(TOP_ROUTE), \
	  $(TOP_KEYS)/9_global_route.key flow/load_corners.tcl flow/report.tcl flow/tree_report.tcl \
	  flow/top/stage_route.tcl flow/top/clock_figures.tcl flow/top/figures.tcl \
	  flow/top/queries.tcl)

$(TOP_DIR)/10_route.odb: $(TOP_KEYS)/10_route.key
	$(call layout,flow/top/stage_route.tcl,$(TOP_DIR),10_route,9_global_route.odb)

# ECO: timing of the extracted routed database at both corners and in both
# modes, and repair of what fails by sizing and buffering, with incremental
# routing of the touched nets. A clean layout is taken over unchanged.
TOP_ECO := TOP_ECO_MODES TOP_ECO_HOLD_GUARD TOP_ECO_KEEP_PLACEMENT TOP_SETUP_MARGIN \
           TOP_HOLD_MARGIN TOP_HOLD_CELLS TOP_ROUTE_ADJUSTMENT TOP_FILL_CELLS TOP_TAP_REACH \
           $(if $(TOP_ECO_CASE_SLEW),TOP_ECO_CASE_SLEW)

.PHONY: top-eco
top-eco: $(TOP_DIR)/11_eco.odb

$(TOP_KEYS)/11_eco.key: $(TOP_DIR)/10_route.odb FORCE
	$(call stage_key,$@,$(TOP_ECO) TOP_SLOW_LIBS TOP_FAST_LIBS LAYOUT_BARRED, \
	  $(TOP_KEYS)/10_route.key $(filter %.sdc,$(TOP_ECO_MODES)) $(TOP_TILE_SS_LIB) \
	  $(TOP_TILE_FF_LIB) flow/eco.tcl)

$(TOP_DIR)/11_eco.odb: private export DESIGN               := $(TOP)
$(TOP_DIR)/11_eco.odb: private export CORNER_LIBS          := $(TOP_SLOW_LIBS)
$(TOP_DIR)/11_eco.odb: private export FAST_CORNER_LIBS     := $(TOP_FAST_LIBS)
$(TOP_DIR)/11_eco.odb: private export DONT_USE             := $(LAYOUT_BARRED)
$(TOP_DIR)/11_eco.odb: private export PLACE_SIGNAL_LAYERS  := $(TOP_SIGNAL_LAYERS)
$(TOP_DIR)/11_eco.odb: private export PLACE_CLOCK_LAYERS   := $(TOP_CLOCK_LAYERS)
$(TOP_DIR)/11_eco.odb: private export ECO_MODES            := $(TOP_ECO_MODES)
$(TOP_DIR)/11_eco.odb: private export ECO_KEEP_PLACEMENT   := $(TOP_ECO_KEEP_PLACEMENT)
$(TOP_DIR)/11_eco.odb: private export ECO_HOLD_GUARD       := $(TOP_ECO_HOLD_GUARD)
$(TOP_DIR)/11_eco.odb: private export ECO_SETUP_MARGIN     := $(TOP_SETUP_MARGIN)
$(TOP_DIR)/11_eco.odb: private export ECO_HOLD_MARGIN      := $(TOP_HOLD_MARGIN)
$(TOP_DIR)/11_eco.odb: private export ECO_HOLD_CELLS       := $(TOP_HOLD_CELLS)
$(TOP_DIR)/11_eco.odb: private export ECO_ROUTE_ADJUSTMENT := $(TOP_ROUTE_ADJUSTMENT)
$(TOP_DIR)/11_eco.odb: private export ECO_FILL_CELLS       := $(TOP_FILL_CELLS)
$(TOP_DIR)/11_eco.odb: private export ECO_TAP_REACH        := $(TOP_TAP_REACH)
$(TOP_DIR)/11_eco.odb: private export ECO_CASE_SLEW        := $(TOP_ECO_CASE_SLEW)
$(TOP_DIR)/11_eco.odb: $(TOP_KEYS)/11_eco.key
	$(call layout,flow/eco.tcl,$(TOP_DIR),11_eco,10_route.odb)

# The database and DEF after the ECO, which GDS and sign-off read
$(TOP_DIR)/final.odb $(TOP_DIR)/final.def &: $(TOP_DIR)/11_eco.odb
	cp $(TOP_DIR)/11_eco.odb $(TOP_DIR)/final.odb
	cp $(TOP_DIR)/11_eco.def $(TOP_DIR)/final.def

# GDS: the routed DEF with the kit's cells and the tile's GDS, streamed by
# KLayout
$(TOP_KEYS)/gds.key: $(TOP_DIR)/final.def $(TOP_BLOCK_GDS) FORCE
	$(call stage_key,$@,TOP_CELL_GDS TOP_EMPTY_CELLS, \
	  $(TOP_KEYS)/11_eco.key $(TOP_BLOCK_GDS) flow/top/gds_merge.py)

$(TOP_DIR)/final.gds: $(TOP_KEYS)/gds.key
	@echo "gds: $@"
	@klayout -zz -r flow/top/gds_merge.py \
	  -rd merge_def=$(TOP_DIR)/final.def -rd merge_gds=$@ \
	  -rd merge_tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd merge_lefs='$(TECH_LEF) $(TOP_CELL_LEF)' -rd merge_cells='$(TOP_CELL_GDS)' \
	  -rd merge_blocks='$(TOP_BLOCK_GDS)' -rd merge_empty='$(TOP_EMPTY_CELLS)' \
	  > $(TOP_DIR)/logs/final_gds.log 2>&1 || { tail -20 $(TOP_DIR)/logs/final_gds.log; exit 1; }

# Picture of the routed engine
$(TOP_KEYS)/final_picture.key: $(TOP_DIR)/final.def FORCE
	$(call stage_key,$@,,$(TOP_KEYS)/11_eco.key flow/top/picture.tcl)

$(TOP_DIR)/final.png: private export CELL_LEF := $(TOP_CELL_LEF)
$(TOP_DIR)/final.png: $(TOP_KEYS)/final_picture.key
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF='$(TOP_DIR)/final.def' PICTURE_PNG='$@' \
	openroad -threads 1 -no_splash -no_init -exit flow/top/picture.tcl \
	  > $(TOP_DIR)/logs/final_picture.log 2>&1 \
	  || { tail -20 $(TOP_DIR)/logs/final_picture.log; exit 1; }

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

TOP_TILE_TT_LIB    := $(TILE_DIR)/$(TILE)_tt.lib
TOP_TYPICAL_LIBS   := $(TYPICAL_LIBS) $(TOP_SRAM_LIB) $(TOP_TILE_TT_LIB)
TOP_PHYSICAL_CELLS := $(TOP_TAP_CELL) $(TOP_FILL_CELLS)
TOP_VIEWS_SDC      := $(TOP_DIR)/$(TOP).sdc
TOP_ABSTRACT       := $(TOP_DIR)/$(TOP).lef $(TOP_DIR)/final.v
TOP_SS_VIEWS       := $(TOP_DIR)/$(TOP)_ss.lib $(TOP_DIR)/$(TOP)_ss.spef
TOP_TT_VIEWS       := $(TOP_DIR)/$(TOP)_tt.lib
TOP_FF_VIEWS       := $(TOP_DIR)/$(TOP)_ff.lib $(TOP_DIR)/$(TOP)_ff.spef

.PHONY: top-views
top-views: $(TOP_ABSTRACT) $(TOP_VIEWS_SDC) $(TOP_SS_VIEWS) $(TOP_TT_VIEWS) $(TOP_FF_VIEWS)

# LEF abstract and netlist
$(TOP_KEYS)/abstract.key: $(TOP_DIR)/final.def FORCE
	$(call stage_key,$@,TOP_SIGNAL_LAYERS TOP_PHYSICAL_CELLS, \
	  $(TOP_KEYS)/11_eco.key flow/load.tcl flow/top/stage_abstract.tcl)

$(TOP_ABSTRACT): private export DESIGN              := $(TOP)
$(TOP_ABSTRACT): private export SDC_FILE            := $(TOP_SDC)
$(TOP_ABSTRACT): private export CORNER_LIBS         := $(TOP_SLOW_LIBS)
$(TOP_ABSTRACT): private export DONT_USE            := $(LAYOUT_BARRED)
$(TOP_ABSTRACT): private export PLACE_SIGNAL_LAYERS := $(TOP_SIGNAL_LAYERS)
$(TOP_ABSTRACT): private export TOP_PHYSICAL_CELLS  := $(TOP_PHYSICAL_CELLS)
$(TOP_ABSTRACT) &: $(TOP_KEYS)/abstract.key
	$(call layout,flow/top/stage_abstract.tcl,$(TOP_DIR),11_abstract,final.odb)

# Timing views, one session for each corner, from constraints without the
# driving cell, which the timing model would count into every arc. The
# constraints so written are the ones handed off with the views.
$(TOP_VIEWS_SDC): $(TOP_SDC)
	@mkdir -p $(dir $@)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@.new
	mv -f $@.new $@

$(TOP_KEYS)/views.key: $(TOP_DIR)/final.def $(TOP_VIEWS_SDC) $(TOP_TILE_TT_LIB) FORCE
	$(call stage_key,$@,TOP_SLOW_LIBS TOP_TYPICAL_LIBS TOP_FAST_LIBS, \
	  $(TOP_KEYS)/11_eco.key $(TOP_VIEWS_SDC) $(TOP_SRAM_LIB) $(TOP_TILE_SS_LIB) \
	  $(TOP_TILE_TT_LIB) $(TOP_TILE_FF_LIB) flow/load.tcl flow/tile_views.tcl)

$(TOP_SS_VIEWS) $(TOP_TT_VIEWS) $(TOP_FF_VIEWS): private export DESIGN   := $(TOP)
$(TOP_SS_VIEWS) $(TOP_TT_VIEWS) $(TOP_FF_VIEWS): private export SDC_FILE := $(TOP_VIEWS_SDC)
$(TOP_SS_VIEWS) $(TOP_TT_VIEWS) $(TOP_FF_VIEWS): private export DONT_USE := $(LAYOUT_BARRED)

$(TOP_SS_VIEWS): private export VIEW_CORNER := ss
$(TOP_SS_VIEWS): private export CORNER_LIBS := $(TOP_SLOW_LIBS)
$(TOP_SS_VIEWS) &: $(TOP_KEYS)/views.key
	$(call layout,flow/tile_views.tcl,$(TOP_DIR),12_views_ss,final.odb)

$(TOP_TT_VIEWS): private export VIEW_CORNER := tt
$(TOP_TT_VIEWS): private export CORNER_LIBS := $(TOP_TYPICAL_LIBS)
$(TOP_TT_VIEWS): $(TOP_KEYS)/views.key
	$(call layout,flow/tile_views.tcl,$(TOP_DIR),12_views_tt,final.odb)

$(TOP_FF_VIEWS): private export VIEW_CORNER := ff
$(TOP_FF_VIEWS): private export CORNER_LIBS := $(TOP_FAST_LIBS)
$(TOP_FF_VIEWS) &: $(TOP_KEYS)/views.key
	$(call layout,flow/tile_views.tcl,$(TOP_DIR),12_views_ff,final.odb)

# Hand-off constraints of both modes at each corner, written and checked as
# the tile's are. Shift mode is timed by the integrator too, so its
# constraints lose the driving cell in the same way.
TOP_VIEWS_SHIFT_SDC := $(TOP_DIR)/views_shift.sdc
TOP_HANDOFF_SDC     := $(call handoff_files,$(TOP_DIR),$(TOP))
top_views_sdc_func  := $(TOP_VIEWS_SDC)
top_views_sdc_shift := $(TOP_VIEWS_SHIFT_SDC)
top_libs_ss         := $(TOP_SLOW_LIBS)
top_libs_tt         := $(TOP_TYPICAL_LIBS)
top_libs_ff         := $(TOP_FAST_LIBS)

top-views: $(TOP_HANDOFF_SDC)

$(TOP_VIEWS_SHIFT_SDC): constraints/mxu_top_shift.sdc
	@mkdir -p $(dir $@)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@.new
	mv -f $@.new $@

$(TOP_KEYS)/handoff.key: $(TOP_VIEWS_SDC) $(TOP_VIEWS_SHIFT_SDC) FORCE
	$(call stage_key,$@,TOP_SLOW_LIBS TOP_TYPICAL_LIBS TOP_FAST_LIBS HANDOFF_THREADS, \
	  $(TOP_KEYS)/views.key $(TOP_KEYS)/abstract.key $(TOP_VIEWS_SDC) $(TOP_VIEWS_SHIFT_SDC) \
	  scripts/handoff_sdc.tcl scripts/check_handoff_sdc.tcl)

$(TOP_HANDOFF_SDC): $(TOP_DIR)/$(TOP)_%.sdc: $(TOP_KEYS)/handoff.key $(TOP_DIR)/final.v \
                    $(TOP_SS_VIEWS) $(TOP_TT_VIEWS) $(TOP_FF_VIEWS)
	$(call handoff_sdc,$(TOP),$(top_libs_$(lastword $(subst _, ,$*))), \
	  $(TOP_DIR)/final.v,$(TOP_DIR)/$(TOP)_$(lastword $(subst _, ,$*)).spef, \
	  $(top_views_sdc_$(firstword $(subst _, ,$*))),$(firstword $(subst _, ,$*)), \
	  $(lastword $(subst _, ,$*)))

# ---------------------------------------------------------------------------
# Timing model against the routed engine
# ---------------------------------------------------------------------------

# Boundary paths of the streams and of AXI4-Lite, setup at SS and hold at
# FF, from the engine's Liberty model in a wrapper and from the routed
# netlist, both with the functional hand-off constraints. The model reads
# the SRAM's Liberty too, whose cell the constraints derate by name.
COMPARE_THREADS := 4
COMPARE_PORTS   := wt_valid wt_data[0] wt_data[127] wt_ready \
                   act_valid act_data[0] act_data[255] act_ready \
                   res_ready res_valid res_last res_data[0] res_data[255] \
                   s_axi_awvalid s_axi_wdata[0] s_axi_araddr[0] s_axi_rready \
                   s_axi_awready s_axi_bvalid s_axi_rdata[0] s_axi_rvalid
compare_routed_ss := $(TOP_SLOW_LIBS)
compare_routed_ff := $(TOP_FAST_LIBS)

# $(call compare_views,DIR,PORTS) compares the Liberty models in DIR with
# its routed netlist at PORTS, in DIR/compare
define compare_views
	@mkdir -p $1/compare
	@rm -f $1/compare/*.txt
	@for role in model routed; do \
	  for corner in ss ff; do \
	    libs="$1/$(TOP)_$$corner.lib $(TOP_SRAM_LIB)"; \
	    [ $$role$$corner = routedss ] && libs="$(compare_routed_ss)"; \
	    [ $$role$$corner = routedff ] && libs="$(compare_routed_ff)"; \
	    COMPARE_ROLE=$$role COMPARE_CORNER=$$corner COMPARE_DESIGN=$(TOP) COMPARE_LIBS="$$libs" \
	    COMPARE_NETLIST=$1/final.v COMPARE_WRAPPER=$1/compare/$(TOP)_wrapper.v \
	    COMPARE_SDC=$1/$(TOP)_func_$$corner.sdc COMPARE_SPEF=$1/$(TOP)_$$corner.spef \
	    COMPARE_SLACKS=$1/compare/$${role}_$$corner.txt COMPARE_PORTS='$(strip $2)' \
	    sta -no_splash -threads $(COMPARE_THREADS) -exit scripts/compare_views.tcl \
	      > $1/compare/$${role}_$$corner.log 2>&1 \
	      || { tail -5 $1/compare/$${role}_$$corner.log; exit 1; }; \
	    grep -E '^[a-z]+: [0-9]+ warnings' $1/compare/$${role}_$$corner.log; \
	  done; \
	done
	@COMPARE_ROLE=table COMPARE_PORTS='$(strip $2)' COMPARE_TABLES="$(foreach name,model_ss routed_ss model_ff routed_ff, \
	  $(name) $1/compare/$(name).txt)" \
	sta -no_splash -threads 1 -exit scripts/compare_views.tcl > $1/compare/table.log 2>&1; \
	status=$$?; cat $1/compare/table.log; exit $$status
endef

# Release 1.0's engine; make views-compare compares the changed engine
.PHONY: top-views-compare
top-views-compare: $(TOP_DIR)/$(TOP)_func_ss.sdc $(TOP_DIR)/$(TOP)_func_ff.sdc $(TOP_SS_VIEWS) \
                   $(TOP_FF_VIEWS) $(TOP_DIR)/final.v
	$(call compare_views,$(TOP_DIR),$(COMPARE_PORTS))
