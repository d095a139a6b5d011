# ---------------------------------------------------------------------------
# tile.mk
# mxu_tile stages from synthesis to GDS and hand-off views
# ---------------------------------------------------------------------------

TILE     := mxu_tile
TILE_DIR := $(BUILD)/$(TILE)$(GRADE:%=_%)
TILE_SDC := constraints/mxu_tile.sdc
TILE_RTL := $(addprefix rtl/,mxu_pkg.sv mxu_clock_gate.sv mxu_csa_tree.sv \
                             mxu_column.sv mxu_tile.sv)

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

# Synthesis: late derate, 5% over that of the constraints
TILE_SYNTH_DERATE  := 1.10

# Outline: eight column bands of 60 rows (16.2 um), 0.27 um rows and
# 0.054 um sites, with a margin of about 1 um around the core
TILE_CORE_ROWS     := 480
TILE_CORE_SITES    := 728
TILE_MARGIN_ROWS   := 4
TILE_MARGIN_SITES  := 20
TILE_BANDS         := 8

# Power grid: rails on M1 and M2, strap pairs on M5 and M6 centred in
# 5.4 um slots, so that three M6 pairs fall in each band
TILE_GRID_PITCH    := 5.4
TILE_M5_WIDTH      := 0.12
TILE_M5_SPACING    := 0.072
TILE_M6_WIDTH      := 0.288
TILE_M6_SPACING    := 0.096

# Taps
TILE_TAP_CELL      := TAPCELL_ASAP7_75t_R
TILE_TAP_DISTANCE  := 25

# Placement
TILE_SIGNAL_LAYERS := M2-M6
TILE_CLOCK_LAYERS  := M4-M6
TILE_PLACE_DENSITY := uniform

# Clock tree: LVT buffers, with clock wires estimated on M5, and the
# tile's 45 ps share of the 100 ps skew on clk
TILE_CLOCK_ROOT_CELL  := BUFx12f_ASAP7_75t_L
TILE_CLOCK_CELLS      := BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L \
                         BUFx12f_ASAP7_75t_L
TILE_CLOCK_WIRE_LAYER := M5
TILE_CLOCK_SKEW       := 45
TILE_CLOCK_BOUNDS     := $(call clock_skew_bound,$(TILE_CLOCK_SKEW))

# Repair margins in ps. The hold margin covers the change from estimated
# to extracted wires (about 6 ps) and what flat timing of the engine loses
# against the tile alone (4 to 6 ps). Hold repair may also use the kit's
# delay cells, which the other steps may not.
TILE_SETUP_MARGIN     := 0
TILE_HOLD_MARGIN      := 15
TILE_HOLD_CELLS       := $(foreach vt,$(VTS),HB*_ASAP7_75t_$(vt))

# Routing
TILE_ROUTE_ADJUSTMENT := 0.25

# ECO: both modes from the one constraints file. The ECO's own extraction
# read hold at FF 1.8 to 2.5 ps above sign-off's (run record of the ECO
# stage), so an end with under 3 ps of hold slack counts as failing.
TILE_ECO_MODES          := func $(TILE_SDC) shift $(TILE_SDC)
TILE_ECO_HOLD_GUARD     := 3
TILE_ECO_KEEP_PLACEMENT := $(call keep_placement)

# Cell layouts for the GDS
TILE_CELL_GDS         := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Fillers of each threshold flavour, and the reach of a tap along a row
TILE_FILL_CELLS       := $(foreach vt,$(VTS),$(foreach cell,DECAPx10 DECAPx6 DECAPx4 \
                           DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
TILE_TAP_REACH        := 30
TILE_PHYSICAL_CELLS   := $(TILE_TAP_CELL) $(TILE_FILL_CELLS)

# Scan
TILE_SCAN_FROM     := DFFHQN
TILE_SCAN_TO       := SDFH
TILE_LOCKUP_LATCH  := DLLx1_ASAP7_75t_R

# Settings of each stage, which the stage scripts read
TILE_GRID        := TILE_GRID_PITCH TILE_M5_WIDTH TILE_M5_SPACING TILE_M6_WIDTH \
                    TILE_M6_SPACING
TILE_FLOORPLAN   := TILE_CORE_ROWS TILE_CORE_SITES TILE_MARGIN_ROWS TILE_MARGIN_SITES \
                    TILE_BANDS TILE_TAP_CELL TILE_TAP_DISTANCE $(TILE_GRID)
TILE_SWAP        := TILE_SCAN_FROM TILE_SCAN_TO
TILE_GLOBAL      := TILE_SIGNAL_LAYERS TILE_CLOCK_LAYERS TILE_PLACE_DENSITY
TILE_STITCH      := TILE_BANDS TILE_LOCKUP_LATCH
TILE_TREE        := TILE_CLOCK_ROOT_CELL TILE_CLOCK_CELLS TILE_CLOCK_WIRE_LAYER \
                    TILE_CLOCK_BOUNDS TILE_SETUP_MARGIN TILE_HOLD_MARGIN TILE_HOLD_CELLS
TILE_GLOBAL_ROUTE := TILE_CLOCK_WIRE_LAYER TILE_ROUTE_ADJUSTMENT TILE_SETUP_MARGIN \
                     TILE_HOLD_MARGIN TILE_HOLD_CELLS
TILE_ROUTE       := TILE_FILL_CELLS TILE_TAP_REACH
LAYOUT_SETTINGS  := VTS LAYOUT_BARRED THREADS $(TOOL_VERSIONS) $(GRADE_SETTINGS)

# Database that the scan chains are stitched on, which a level with spare
# cells changes to that of its spare-cell stage
TILE_STITCH_INPUT := 5_global_place

include $(GRADE:%=flow/grade_%/tile.mk)

# Tile-only scripts read the TILE_ names, shared scripts these
$(TILE_DIR)/%: export DESIGN              := $(TILE)
$(TILE_DIR)/%: export SDC_FILE            := $(TILE_SDC)
$(TILE_DIR)/%: export CORNER_LIBS         := $(SLOW_LIBS)
$(TILE_DIR)/%: export FAST_CORNER_LIBS    := $(FAST_LIBS)
$(TILE_DIR)/%: export DONT_USE            := $(LAYOUT_BARRED)
$(TILE_DIR)/%: export SCAN_FROM           := $(TILE_SCAN_FROM)
$(TILE_DIR)/%: export SCAN_TO             := $(TILE_SCAN_TO)
$(TILE_DIR)/%: export PLACE_SIGNAL_LAYERS := $(TILE_SIGNAL_LAYERS)
$(TILE_DIR)/%: export PLACE_CLOCK_LAYERS  := $(TILE_CLOCK_LAYERS)
$(TILE_DIR)/%: export PLACE_DENSITY       := $(TILE_PLACE_DENSITY)
export $(TILE_FLOORPLAN) $(TILE_STITCH) $(TILE_TREE) $(TILE_GLOBAL_ROUTE) \
       $(TILE_ROUTE) TILE_PHYSICAL_CELLS

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: tile tile-synth tile-floorplan tile-scan-swap tile-power-grid \
        tile-global-place tile-scan-stitch tile-place tile-picture \
        tile-clock-tree tile-global-route tile-route tile-final tile-gds \
        tile-views tile-final-picture

tile:              tile-picture tile-gds tile-views tile-final-picture
tile-synth:        $(TILE_DIR)/1_synth.v
tile-floorplan:    $(TILE_DIR)/2_floorplan.odb
tile-scan-swap:    $(TILE_DIR)/3_scan_swap.odb
tile-power-grid:   $(TILE_DIR)/4_power_grid.odb
tile-global-place: $(TILE_DIR)/5_global_place.odb
tile-scan-stitch:  $(TILE_DIR)/6_scan_stitch.odb
tile-place:        $(TILE_DIR)/7_place.odb
tile-picture:      $(TILE_DIR)/7_place.png
tile-clock-tree:   $(TILE_DIR)/8_clock_tree.odb
tile-global-route: $(TILE_DIR)/9_global_route.odb
tile-route:        $(TILE_DIR)/10_route.odb
tile-final:        $(TILE_DIR)/final.def
tile-gds:          $(TILE_DIR)/final.gds
tile-views:        $(TILE_DIR)/$(TILE).lef $(TILE_DIR)/final.v \
                   $(TILE_DIR)/$(TILE)_ss.lib $(TILE_DIR)/$(TILE)_ff.lib \
                   $(TILE_DIR)/$(TILE)_tt.lib
tile-final-picture: $(TILE_DIR)/final.png

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

KEYS := $(TILE_DIR)/keys

# Synthesis
$(KEYS)/1_synth.key: FORCE
	$(call stage_key,$@,VTS SYNTH_BARRED THREADS TILE_SYNTH_DERATE $(TOOL_VERSIONS) $(GRADE_SETTINGS), \
	  $(TILE_RTL) $(TILE_SDC) tools/synth.tcl tools/tools.mk)

$(TILE_DIR)/1_synth.v: $(KEYS)/1_synth.key
	$(call synthesize,$(TILE),$(TILE_RTL),$(TILE_SDC),$(TILE_DIR),$(TILE_SYNTH_DERATE))

# Floorplan: die, rows, tracks, pins and taps
$(KEYS)/2_floorplan.key: $(TILE_DIR)/1_synth.v FORCE
	$(call stage_key,$@,$(LAYOUT_SETTINGS) $(TILE_FLOORPLAN), \
	  $(TILE_DIR)/1_synth.v flow/load.tcl flow/tile_floorplan.tcl)

$(TILE_DIR)/2_floorplan.odb: $(KEYS)/2_floorplan.key
	$(call layout,flow/tile_floorplan.tcl,$(TILE_DIR),2_floorplan,1_synth.v)

# Scan flops in place of plain flops
$(KEYS)/3_scan_swap.key: $(TILE_DIR)/2_floorplan.odb FORCE
	$(call stage_key,$@,$(TILE_SWAP), \
	  $(KEYS)/2_floorplan.key flow/load.tcl flow/scan_swap.tcl)

$(TILE_DIR)/3_scan_swap.odb: $(KEYS)/3_scan_swap.key
	$(call layout,flow/scan_swap.tcl,$(TILE_DIR),3_scan_swap,2_floorplan.odb)

# Power grid
$(KEYS)/4_power_grid.key: $(TILE_DIR)/3_scan_swap.odb FORCE
	$(call stage_key,$@,$(TILE_GRID), \
	  $(KEYS)/3_scan_swap.key flow/load.tcl flow/tile_power_grid.tcl)

$(TILE_DIR)/4_power_grid.odb: $(KEYS)/4_power_grid.key
	$(call layout,flow/tile_power_grid.tcl,$(TILE_DIR),4_power_grid,3_scan_swap.odb)

# Global placement
$(KEYS)/5_global_place.key: $(TILE_DIR)/4_power_grid.odb FORCE
	$(call stage_key,$@,$(TILE_GLOBAL), \
	  $(KEYS)/4_power_grid.key $(TILE_SDC) flow/load.tcl flow/global_place.tcl)

$(TILE_DIR)/5_global_place.odb: $(KEYS)/5_global_place.key
	$(call layout,flow/global_place.tcl,$(TILE_DIR),5_global_place,4_power_grid.odb)

# Spare-cell clusters among the placed registers, where a level has them
ifneq ($(TILE_SPARE_CELLS),)
$(KEYS)/5_spare_cells.key: $(TILE_DIR)/5_global_place.odb FORCE
	$(call stage_key,$@,$(TILE_SPARES), \
	  $(KEYS)/5_global_place.key flow/load.tcl flow/spare_cells.tcl)

$(TILE_DIR)/5_spare_cells.odb: private export SPARE_CELLS    := $(TILE_SPARE_CELLS)
$(TILE_DIR)/5_spare_cells.odb: private export SPARE_TIE_HIGH := $(TILE_SPARE_TIE_HIGH)
$(TILE_DIR)/5_spare_cells.odb: private export SPARE_TIE_LOW  := $(TILE_SPARE_TIE_LOW)
$(TILE_DIR)/5_spare_cells.odb: private export SPARE_UNITS    := $(TILE_SPARE_UNITS)
$(TILE_DIR)/5_spare_cells.odb: private export SPARE_FILL     := $(TILE_SPARE_FILL)
$(TILE_DIR)/5_spare_cells.odb: private export SPARE_ROW_BLOCK := $(TILE_SPARE_ROW_BLOCK)
$(TILE_DIR)/5_spare_cells.odb: $(KEYS)/5_spare_cells.key
	$(call layout,flow/spare_cells.tcl,$(TILE_DIR),5_spare_cells,5_global_place.odb)

.PHONY: tile-spare-cells tile-spare-picture
tile-spare-cells: $(TILE_DIR)/5_spare_cells.odb
tile-spare-picture: $(TILE_DIR)/spare_cells.png

# Picture of the routed level with its spare clusters marked
$(KEYS)/spare_picture.key: $(TILE_DIR)/final.def FORCE
	$(call stage_key,$@,,$(KEYS)/11_eco.key flow/spare_picture.tcl)

$(TILE_DIR)/spare_cells.png: $(KEYS)/spare_picture.key
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF='$(TILE_DIR)/final.def' PICTURE_PNG='$@' PICTURE_LABEL=8 PICTURE_WIDTH=320 \
	openroad -gui -threads 1 -no_splash -no_init -exit flow/spare_picture.tcl \
	  > $(TILE_DIR)/logs/spare_picture.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/logs/spare_picture.log; exit 1; }
endif

# Scan chains stitched by location, one for each column band
$(KEYS)/6_scan_stitch.key: $(TILE_DIR)/$(TILE_STITCH_INPUT).odb FORCE
	$(call stage_key,$@,$(TILE_STITCH), \
	  $(KEYS)/$(TILE_STITCH_INPUT).key flow/load.tcl flow/tile_scan_stitch.tcl)

$(TILE_DIR)/6_scan_stitch.odb: $(KEYS)/6_scan_stitch.key
	$(call layout,flow/tile_scan_stitch.tcl,$(TILE_DIR),6_scan_stitch,$(TILE_STITCH_INPUT).odb)

# Repair, detailed placement and the placed timing report
$(KEYS)/7_place.key: $(TILE_DIR)/6_scan_stitch.odb FORCE
	$(call stage_key,$@,, \
	  $(KEYS)/6_scan_stitch.key $(TILE_SDC) flow/load.tcl flow/place.tcl flow/report.tcl)

$(TILE_DIR)/7_place.odb: $(KEYS)/7_place.key
	$(call layout,flow/place.tcl,$(TILE_DIR),7_place,6_scan_stitch.odb)

# Picture
$(KEYS)/7_place_picture.key: $(TILE_DIR)/7_place.odb FORCE
	$(call stage_key,$@,,$(KEYS)/7_place.key flow/picture.tcl)

$(TILE_DIR)/7_place.png: $(KEYS)/7_place_picture.key
	$(call picture,$(TILE_DIR)/7_place.def,$@)

# Clock tree, setup repair at the slow corner and hold repair at the fast one
$(KEYS)/8_clock_tree.key: $(TILE_DIR)/7_place.odb FORCE
	$(call stage_key,$@,$(TILE_TREE) FAST_LIBS, \
	  $(KEYS)/7_place.key $(TILE_SDC) flow/load_corners.tcl flow/tile_clock_tree.tcl \
	  flow/report.tcl flow/tree_report.tcl)

$(TILE_DIR)/8_clock_tree.odb: $(KEYS)/8_clock_tree.key
	$(call layout,flow/tile_clock_tree.tcl,$(TILE_DIR),8_clock_tree,7_place.odb)

# Global routing and repair on its estimates
$(KEYS)/9_global_route.key: $(TILE_DIR)/8_clock_tree.odb FORCE
	$(call stage_key,$@,$(TILE_GLOBAL_ROUTE), \
	  $(KEYS)/8_clock_tree.key flow/load_corners.tcl flow/tile_global_route.tcl \
	  flow/report.tcl flow/tree_report.tcl)

$(TILE_DIR)/9_global_route.odb: $(KEYS)/9_global_route.key
	$(call layout,flow/tile_global_route.tcl,$(TILE_DIR),9_global_route,8_clock_tree.odb)

# Fillers, detailed routing and the routed checks
$(KEYS)/10_route.key: $(TILE_DIR)/9_global_route.odb FORCE
	$(call stage_key,$@,$(TILE_ROUTE), \
	  $(KEYS)/9_global_route.key flow/load_corners.tcl flow/tile_route.tcl \
	  flow/report.tcl flow/tree_report.tcl)

$(TILE_DIR)/10_route.odb: $(KEYS)/10_route.key
	$(call layout,flow/tile_route.tcl,$(TILE_DIR),10_route,9_global_route.odb)

# ECO: timing of the extracted routed database at both corners and in both
# modes, and repair of what fails by sizing and buffering, with incremental
# routing of the touched nets. A clean layout is taken over unchanged.
TILE_ECO := TILE_ECO_MODES TILE_ECO_HOLD_GUARD TILE_ECO_KEEP_PLACEMENT TILE_SETUP_MARGIN \
            TILE_HOLD_MARGIN TILE_HOLD_CELLS TILE_ROUTE_ADJUSTMENT TILE_FILL_CELLS TILE_TAP_REACH

.PHONY: tile-eco
tile-eco: $(TILE_DIR)/11_eco.odb

$(KEYS)/11_eco.key: $(TILE_DIR)/10_route.odb FORCE
	$(call stage_key,$@,$(TILE_ECO) FAST_LIBS, \
	  $(KEYS)/10_route.key $(TILE_SDC) flow/eco.tcl)

$(TILE_DIR)/11_eco.odb: private export ECO_MODES            := $(TILE_ECO_MODES)
$(TILE_DIR)/11_eco.odb: private export ECO_KEEP_PLACEMENT   := $(TILE_ECO_KEEP_PLACEMENT)
$(TILE_DIR)/11_eco.odb: private export ECO_HOLD_GUARD       := $(TILE_ECO_HOLD_GUARD)
$(TILE_DIR)/11_eco.odb: private export ECO_SETUP_MARGIN     := $(TILE_SETUP_MARGIN)
$(TILE_DIR)/11_eco.odb: private export ECO_HOLD_MARGIN      := $(TILE_HOLD_MARGIN)
$(TILE_DIR)/11_eco.odb: private export ECO_HOLD_CELLS       := $(TILE_HOLD_CELLS)
$(TILE_DIR)/11_eco.odb: private export ECO_ROUTE_ADJUSTMENT := $(TILE_ROUTE_ADJUSTMENT)
$(TILE_DIR)/11_eco.odb: private export ECO_FILL_CELLS       := $(TILE_FILL_CELLS)
$(TILE_DIR)/11_eco.odb: private export ECO_TAP_REACH        := $(TILE_TAP_REACH)
$(TILE_DIR)/11_eco.odb: $(KEYS)/11_eco.key
	$(call layout,flow/eco.tcl,$(TILE_DIR),11_eco,10_route.odb)

# The database and DEF after the ECO, which GDS, views and sign-off read
$(TILE_DIR)/final.odb $(TILE_DIR)/final.def &: $(TILE_DIR)/11_eco.odb
	cp $(TILE_DIR)/11_eco.odb $(TILE_DIR)/final.odb
	cp $(TILE_DIR)/11_eco.def $(TILE_DIR)/final.def

# GDS: the routed DEF with the kit's cells, streamed by KLayout
$(KEYS)/gds.key: $(TILE_DIR)/final.def FORCE
	$(call stage_key,$@,TILE_CELL_GDS,$(KEYS)/11_eco.key flow/gds_merge.py)

# Pins stay on the platform's pin datatype (251) with their labels on
# datatype 2, as the layer map of its technology file gives them
$(TILE_DIR)/final.gds: $(KEYS)/gds.key
	@echo "gds: $@"
	@klayout -zz -r flow/gds_merge.py \
	  -rd merge_def=$(TILE_DIR)/final.def -rd merge_gds=$@ \
	  -rd merge_tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd merge_lefs='$(TECH_LEF) $(CELL_LEF)' -rd merge_cells='$(TILE_CELL_GDS)' \
	  > $(TILE_DIR)/logs/final_gds.log 2>&1 || { tail -20 $(TILE_DIR)/logs/final_gds.log; exit 1; }

# LEF abstract and netlist
$(KEYS)/abstract.key: $(TILE_DIR)/final.def FORCE
	$(call stage_key,$@,TILE_PHYSICAL_CELLS, \
	  $(KEYS)/11_eco.key flow/load.tcl flow/tile_abstract.tcl)

$(TILE_DIR)/$(TILE).lef $(TILE_DIR)/final.v &: $(KEYS)/abstract.key
	$(call layout,flow/tile_abstract.tcl,$(TILE_DIR),11_abstract,final.odb)

# Timing views, one session for each corner, from constraints without the
# driving cell, which the timing model would count into every arc
$(TILE_DIR)/views.sdc: $(TILE_SDC)
	@mkdir -p $(dir $@)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

$(KEYS)/views.key: $(TILE_DIR)/final.def $(TILE_DIR)/views.sdc FORCE
	$(call stage_key,$@,FAST_LIBS, \
	  $(KEYS)/11_eco.key $(TILE_DIR)/views.sdc flow/load.tcl flow/tile_views.tcl)

$(TILE_DIR)/$(TILE)_ss.lib: private export SDC_FILE    := $(TILE_DIR)/views.sdc
$(TILE_DIR)/$(TILE)_ss.lib: private export VIEW_CORNER := ss
$(TILE_DIR)/$(TILE)_ss.lib: $(KEYS)/views.key
	$(call layout,flow/tile_views.tcl,$(TILE_DIR),12_views_ss,final.odb)

$(TILE_DIR)/$(TILE)_ff.lib: private export SDC_FILE    := $(TILE_DIR)/views.sdc
$(TILE_DIR)/$(TILE)_ff.lib: private export VIEW_CORNER := ff
$(TILE_DIR)/$(TILE)_ff.lib: private export CORNER_LIBS := $(FAST_LIBS)
$(TILE_DIR)/$(TILE)_ff.lib: $(KEYS)/views.key
	$(call layout,flow/tile_views.tcl,$(TILE_DIR),12_views_ff,final.odb)

$(TILE_DIR)/$(TILE)_tt.lib: private export SDC_FILE    := $(TILE_DIR)/views.sdc
$(TILE_DIR)/$(TILE)_tt.lib: private export VIEW_CORNER := tt
$(TILE_DIR)/$(TILE)_tt.lib: private export CORNER_LIBS := $(TYPICAL_LIBS)
$(TILE_DIR)/$(TILE)_tt.lib: $(KEYS)/views.key
	$(call layout,flow/tile_views.tcl,$(TILE_DIR),12_views_tt,final.odb)

# Picture of the routed tile
$(KEYS)/final_picture.key: $(TILE_DIR)/final.def FORCE
	$(call stage_key,$@,,$(KEYS)/11_eco.key flow/picture_routed.tcl)

$(TILE_DIR)/final.png: $(KEYS)/final_picture.key
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF='$(TILE_DIR)/final.def' PICTURE_PNG='$@' \
	openroad -threads 1 -no_splash -no_init -exit flow/picture_routed.tcl \
	  > $(TILE_DIR)/logs/final_picture.log 2>&1 \
	  || { tail -20 $(TILE_DIR)/logs/final_picture.log; exit 1; }

# Hand-off constraints, one file for each mode and corner, with the port
# budgets resolved on the routed tree so that they name no inner pin and
# source nothing. Each file is then read alone with the view set, and must
# give every port the slack of the level's own constraints, or it is
# removed again.
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_THREADS := 4
handoff_libs_ss := $(SLOW_LIBS)
handoff_libs_tt := $(TYPICAL_LIBS)
handoff_libs_ff := $(FAST_LIBS)

# $(call handoff_files,DIR,DESIGN) names the hand-off constraints of a level
handoff_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                  $1/$2_$(mode)_$(corner).sdc))

# $(call handoff_sdc,DESIGN,LIBS,NETLIST,SPEF,SDC,MODE,CORNER) writes the
# target from the level's constraints SDC, times the level with both
# and keeps the target only where every slack agrees
define handoff_sdc
	@mkdir -p $(dir $@)logs $(dir $@)reports
	@echo "handoff sdc: $@"
	@design="$(strip $1)" libs="$(strip $2)" netlist="$(strip $3)" spef="$(strip $4)" \
	sdc="$(strip $5)" mode="$(strip $6)" corner="$(strip $7)"; \
	name=handoff_$${mode}_$$corner; logs=$(dir $@)logs/$$name; reports=$(dir $@)reports/$$name; \
	HANDOFF_DESIGN=$$design HANDOFF_LIBS="$$libs" HANDOFF_NETLIST=$$netlist HANDOFF_SPEF=$$spef \
	HANDOFF_SDC=$$sdc HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_OUT=$@ SIGNOFF_MODE=$$mode \
	sta -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_sdc.tcl > $$logs.log 2>&1 \
	  || { tail -20 $$logs.log; rm -f $@; exit 1; }; \
	export CHECK_DESIGN=$$design CHECK_LIBS="$$libs" CHECK_NETLIST=$$netlist CHECK_SPEF=$$spef \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SLACKS=$$reports.own.txt; \
	CHECK_ROLE=own CHECK_SDC=$$sdc SIGNOFF_MODE=$$mode \
	sta -no_splash -threads $(HANDOFF_THREADS) -exit scripts/check_handoff_sdc.tcl > $$logs.own.log 2>&1 \
	  || { tail -20 $$logs.own.log; rm -f $@; exit 1; }; \
	CHECK_ROLE=handoff CHECK_SDC=$@ \
	sta -no_splash -threads $(HANDOFF_THREADS) -exit scripts/check_handoff_sdc.tcl > $$logs.check.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL| {6})|^HANDOFF SDC' $$logs.check.log > $$reports.txt; \
	grep -E '^FAIL|^HANDOFF SDC' $$reports.txt; \
	[ $$status -eq 0 ] || { rm -f $@; exit 1; }
endef

TILE_HANDOFF_SDC := $(call handoff_files,$(TILE_DIR),$(TILE))

tile-views: $(TILE_HANDOFF_SDC)

$(KEYS)/handoff.key: $(TILE_DIR)/views.sdc FORCE
	$(call stage_key,$@,SLOW_LIBS TYPICAL_LIBS FAST_LIBS HANDOFF_THREADS, \
	  $(KEYS)/views.key $(KEYS)/abstract.key $(TILE_DIR)/views.sdc \
	  scripts/handoff_sdc.tcl scripts/check_handoff_sdc.tcl)

$(TILE_HANDOFF_SDC): $(TILE_DIR)/$(TILE)_%.sdc: $(KEYS)/handoff.key $(TILE_DIR)/final.v \
                     $(TILE_DIR)/$(TILE)_ss.lib $(TILE_DIR)/$(TILE)_tt.lib $(TILE_DIR)/$(TILE)_ff.lib
	$(call handoff_sdc,$(TILE),$(handoff_libs_$(lastword $(subst _, ,$*))), \
	  $(TILE_DIR)/final.v,$(TILE_DIR)/$(TILE)_$(lastword $(subst _, ,$*)).spef, \
	  $(TILE_DIR)/views.sdc,$(firstword $(subst _, ,$*)),$(lastword $(subst _, ,$*)))
