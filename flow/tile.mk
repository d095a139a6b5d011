# ---------------------------------------------------------------------------
# tile.mk
# mxu_tile stages from synthesis to placement
# ---------------------------------------------------------------------------

TILE     := mxu_tile
TILE_DIR := $(BUILD)/$(TILE)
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
LAYOUT_SETTINGS  := VTS LAYOUT_BARRED THREADS $(TOOL_VERSIONS)

# Tile-only scripts read the TILE_ names, shared scripts these
$(TILE_DIR)/%: export DESIGN              := $(TILE)
$(TILE_DIR)/%: export SDC_FILE            := $(TILE_SDC)
$(TILE_DIR)/%: export CORNER_LIBS         := $(SLOW_LIBS)
$(TILE_DIR)/%: export DONT_USE            := $(LAYOUT_BARRED)
$(TILE_DIR)/%: export SCAN_FROM           := $(TILE_SCAN_FROM)
$(TILE_DIR)/%: export SCAN_TO             := $(TILE_SCAN_TO)
$(TILE_DIR)/%: export PLACE_SIGNAL_LAYERS := $(TILE_SIGNAL_LAYERS)
$(TILE_DIR)/%: export PLACE_CLOCK_LAYERS  := $(TILE_CLOCK_LAYERS)
$(TILE_DIR)/%: export PLACE_DENSITY       := $(TILE_PLACE_DENSITY)
export $(TILE_FLOORPLAN) $(TILE_STITCH)

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

.PHONY: tile tile-synth tile-floorplan tile-scan-swap tile-power-grid \
        tile-global-place tile-scan-stitch tile-place tile-picture

tile:              tile-picture
tile-synth:        $(TILE_DIR)/1_synth.v
tile-floorplan:    $(TILE_DIR)/2_floorplan.odb
tile-scan-swap:    $(TILE_DIR)/3_scan_swap.odb
tile-power-grid:   $(TILE_DIR)/4_power_grid.odb
tile-global-place: $(TILE_DIR)/5_global_place.odb
tile-scan-stitch:  $(TILE_DIR)/6_scan_stitch.odb
tile-place:        $(TILE_DIR)/7_place.odb
tile-picture:      $(TILE_DIR)/7_place.png

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

KEYS := $(TILE_DIR)/keys

# Synthesis
$(KEYS)/1_synth.key: FORCE
	$(call stage_key,$@,VTS SYNTH_BARRED THREADS TILE_SYNTH_DERATE $(TOOL_VERSIONS), \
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

# Scan chains stitched by location, one for each column band
$(KEYS)/6_scan_stitch.key: $(TILE_DIR)/5_global_place.odb FORCE
	$(call stage_key,$@,$(TILE_STITCH), \
	  $(KEYS)/5_global_place.key flow/load.tcl flow/tile_scan_stitch.tcl)

$(TILE_DIR)/6_scan_stitch.odb: $(KEYS)/6_scan_stitch.key
	$(call layout,flow/tile_scan_stitch.tcl,$(TILE_DIR),6_scan_stitch,5_global_place.odb)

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
