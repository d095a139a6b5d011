# ---------------------------------------------------------------------------
# width.mk
# LOAD.FULL_WIDTH as a metal-only ECO on release 1.2
# ---------------------------------------------------------------------------

# Release 1.2's spare engine stays as it is and is the start of this ECO,
# so every target here is made in the spare-cell levels' context. A target
# with the prefix width- (width-eco, width-views, width-checks) is made
# there, with the checks and sign-off on the changed engine.
WIDTH         := mxu_top_width_eco
WIDTH_DIR     := $(BUILD)/$(WIDTH)
WIDTH_KEYS    := $(WIDTH_DIR)/keys
WIDTH_SRC     := $(WIDTH_DIR)/src
WIDTH_PATCHES := $(ECO_PATCHES) eco/full_width.patch eco/full_width_tb.patch
WIDTH_RTL     := $(TOP_RTL_FILES:%=$(WIDTH_SRC)/%)

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

$(WIDTH_KEYS)/src.key: FORCE
	$(call stage_key,$@,,$(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh)) $(WIDTH_PATCHES))

$(WIDTH_SRC)/patched: $(WIDTH_KEYS)/src.key
	@echo "patch: $(WIDTH_PATCHES)"
	@rm -rf $(WIDTH_SRC)
	@mkdir -p $(WIDTH_SRC)
	@cp -r rtl tb $(WIDTH_SRC)/
	@for patch in $(WIDTH_PATCHES); do \
	  patch -p1 -s -d $(WIDTH_SRC) < $$patch || exit 1; \
	done
	@touch $@

# ---------------------------------------------------------------------------
# Levels of the change
# ---------------------------------------------------------------------------

ifneq ($(GRADE),spare)
width-%: FORCE
	@$(MAKE) --no-print-directory GRADE=spare CHECK_ENGINE=width width-$*
else

WIDTH_START     := $(TOP_DIR)/final.odb
WIDTH_START_MAP := $(WIDTH_DIR)/start_spare_map.csv

.PHONY: width-src width-synth width-eco width-gds width-picture width-closeup \
        width-views width-views-compare width-checks width-signoff

width-src:   $(WIDTH_SRC)/patched
width-synth: $(WIDTH_DIR)/1_synth.v

# The patched RTL synthesized as release 1.2's engine was, which
# equivalence compares the changed layout with
$(WIDTH_KEYS)/1_synth.key: $(WIDTH_SRC)/patched $(TOP_TILE_VIEWS) FORCE
	$(call stage_key,$@,VTS SYNTH_BARRED THREADS TOP_SYNTH_DERATE $(TOOL_VERSIONS), \
	  $(WIDTH_RTL) $(TOP_SDC) $(TOP_SRAM_LIB) $(TOP_TILE_SS_LIB) tools/synth.tcl tools/tools.mk)

$(WIDTH_DIR)/1_synth.v: private SLOW_LIBS := $(TOP_SLOW_LIBS)
$(WIDTH_DIR)/1_synth.v: $(WIDTH_KEYS)/1_synth.key
	$(call synthesize,$(TOP),$(WIDTH_RTL),$(TOP_SDC),$(WIDTH_DIR),$(TOP_SYNTH_DERATE))

# ---------------------------------------------------------------------------
# Spare map of the start
# ---------------------------------------------------------------------------

# Release 1.2's spare-cell map of its engine, written here by the spare
# check, so that the ECO finds its spares in it
$(WIDTH_KEYS)/start_map.key: $(TOP_DIR)/final.def FORCE
	$(call stage_key,$@,TOP_SPARE_CELLS SPARE_TIE_HIGH SPARE_TIE_LOW, \
	  $(TOP_KEYS)/11_eco.key scripts/spare_cells.tcl)

$(WIDTH_START_MAP): $(WIDTH_KEYS)/start_map.key
	@mkdir -p $(WIDTH_DIR)/logs
	@echo "spare map: $@"
	@$(call spare_inputs,TOP) SPARE_DEF=$(TOP_DIR)/final.def \
	  SPARE_LEFS='$(CHECK_LEFS) $(PLATFORM_DIR)/lef/$(CHECK_SRAM).lef $(TOP_TILE_LEF)' \
	  SPARE_MAP=$@ openroad -threads 1 -no_splash -no_init -exit scripts/spare_cells.tcl \
	  > $(WIDTH_DIR)/logs/start_spare_map.log 2>&1 \
	  || { tail -20 $(WIDTH_DIR)/logs/start_spare_map.log; exit 1; }

# ---------------------------------------------------------------------------
# ECO on the routed spare engine
# ---------------------------------------------------------------------------

# The change: the register pairs whose next-state gates it copies, the
# read data bit and the loader's differs bit that it joins, and the clocks
# of its two flops. A run whose ends lie more than the repeater distance
# (um) apart gets a spare buffer at its middle. A logic spare is taken only
# where every flop keeps a free spare of its type within the plan's reach
# (um), as the spare check of the changed engine holds it.
WIDTH_SETTINGS := WIDTH_TEMPLATE_ACLK WIDTH_TEMPLATE_CLK WIDTH_DATA_TEMPLATE WIDTH_DATA_BIT \
                  WIDTH_READ_REGISTER WIDTH_READ_GO WIDTH_LOADER_REGISTER WIDTH_ACLK WIDTH_CLK \
                  WIDTH_PREFIX WIDTH_REPEATER_DISTANCE WIDTH_SPARE_REACH WIDTH_OPEN_LAYERS \
                  WIDTH_ROUTE_LAYERS WIDTH_PATH_CLASSES
WIDTH_TEMPLATE_ACLK     := u_control.load_bank_register
WIDTH_TEMPLATE_CLK      := u_control.load_bank
WIDTH_DATA_TEMPLATE     := u_control.write_data[0]
WIDTH_DATA_BIT          := u_control.write_data[15]
WIDTH_READ_REGISTER     := u_control.read_data[15]
WIDTH_READ_GO           := u_control.read_address_held
WIDTH_LOADER_REGISTER   := u_loader.differs[6]
WIDTH_ACLK              := aclk
WIDTH_CLK               := clk
WIDTH_PREFIX            := eco_width_
WIDTH_REPEATER_DISTANCE := 60
WIDTH_SPARE_REACH       := 50

# Classes of registers into which the report gives the worst slack before
# and after: the register file's read data and load fields, LOAD's copies
# on clk, the loader's differs and all of the loader, and the spare flops
WIDTH_PATH_CLASSES := read_data u_control.read_data* load_fields u_control.load_*_register* \
                      load_copies u_control.load_bank* differs u_loader.differs* \
                      loader u_loader.* spare_flops spare_*_sdfh_*

# Opened masks: M1, where the tie stubs are cut, and V1 to M4, which carry
# the changed nets. Every net that the change joins already lies on these.
WIDTH_OPEN_LAYERS  := M1 V1 M2 V2 M3 V3 M4
WIDTH_ROUTE_LAYERS := M2-M4

.PHONY: width-eco
width-eco: $(WIDTH_DIR)/13_full_width.odb

$(WIDTH_KEYS)/13_full_width.key: $(WIDTH_START) $(WIDTH_START_MAP) FORCE
	$(call stage_key,$@,$(WIDTH_SETTINGS) TOP_ECO_MODES TOP_SLOW_LIBS TOP_FAST_LIBS \
	  TOP_SIGNAL_LAYERS TOP_CLOCK_LAYERS LAYOUT_BARRED $(TOOL_VERSIONS), \
	  $(TOP_KEYS)/11_eco.key $(WIDTH_START_MAP) $(filter %.sdc,$(TOP_ECO_MODES)) \
	  eco/full_width.tcl)

$(WIDTH_DIR)/13_full_width.odb: private export ECO_START             := $(WIDTH_START)
$(WIDTH_DIR)/13_full_width.odb: private export ECO_SPARE_MAP         := $(WIDTH_START_MAP)
$(WIDTH_DIR)/13_full_width.odb: private export ECO_TEMPLATE_ACLK     := $(WIDTH_TEMPLATE_ACLK)
$(WIDTH_DIR)/13_full_width.odb: private export ECO_TEMPLATE_CLK      := $(WIDTH_TEMPLATE_CLK)
$(WIDTH_DIR)/13_full_width.odb: private export ECO_DATA_TEMPLATE     := $(WIDTH_DATA_TEMPLATE)
$(WIDTH_DIR)/13_full_width.odb: private export ECO_DATA_BIT          := $(WIDTH_DATA_BIT)
$(WIDTH_DIR)/13_full_width.odb: private export ECO_READ_REGISTER     := $(WIDTH_READ_REGISTER)
$(WIDTH_DIR)/13_full_width.odb: private export ECO_READ_GO           := $(WIDTH_READ_GO)
$(WIDTH_DIR)/13_full_width.odb: private export ECO_LOADER_REGISTER   := $(WIDTH_LOADER_REGISTER)
$(WIDTH_DIR)/13_full_width.odb: private export ECO_ACLK              := $(WIDTH_ACLK)
$(WIDTH_DIR)/13_full_width.odb: private export ECO_CLK               := $(WIDTH_CLK)
$(WIDTH_DIR)/13_full_width.odb: private export ECO_PREFIX            := $(WIDTH_PREFIX)
$(WIDTH_DIR)/13_full_width.odb: private export ECO_REPEATER_DISTANCE := $(WIDTH_REPEATER_DISTANCE)
$(WIDTH_DIR)/13_full_width.odb: private export ECO_SPARE_REACH       := $(WIDTH_SPARE_REACH)
$(WIDTH_DIR)/13_full_width.odb: private export ECO_PATH_CLASSES      := $(WIDTH_PATH_CLASSES)
$(WIDTH_DIR)/13_full_width.odb: private export ECO_OPEN_LAYERS       := $(WIDTH_OPEN_LAYERS)
$(WIDTH_DIR)/13_full_width.odb: private export ECO_ROUTE_LAYERS      := $(WIDTH_ROUTE_LAYERS)
$(WIDTH_DIR)/13_full_width.odb: private export ECO_NET_LAYERS        := $(call net_layer_range,$(WIDTH_ROUTE_LAYERS))
$(WIDTH_DIR)/13_full_width.odb: private export ECO_MODES             := $(TOP_ECO_MODES)
$(WIDTH_DIR)/13_full_width.odb: private export CORNER_LIBS           := $(TOP_SLOW_LIBS)
$(WIDTH_DIR)/13_full_width.odb: private export FAST_CORNER_LIBS      := $(TOP_FAST_LIBS)
$(WIDTH_DIR)/13_full_width.odb: private export DONT_USE              := $(LAYOUT_BARRED)
$(WIDTH_DIR)/13_full_width.odb: private export PLACE_SIGNAL_LAYERS   := $(TOP_SIGNAL_LAYERS)
$(WIDTH_DIR)/13_full_width.odb: private export PLACE_CLOCK_LAYERS    := $(TOP_CLOCK_LAYERS)
$(WIDTH_DIR)/13_full_width.odb: $(WIDTH_KEYS)/13_full_width.key
	$(call layout,eco/full_width.tcl,$(WIDTH_DIR),13_full_width,start)

# The spares that the change used, which the spare check leaves out of
# its tie, output and distance items
WIDTH_USED := $(WIDTH_DIR)/reports/13_full_width.spares.txt

# The database and DEF after the ECO, which GDS and sign-off read
$(WIDTH_DIR)/final.odb $(WIDTH_DIR)/final.def &: $(WIDTH_DIR)/13_full_width.odb
	cp $(WIDTH_DIR)/13_full_width.odb $(WIDTH_DIR)/final.odb
	cp $(WIDTH_DIR)/13_full_width.def $(WIDTH_DIR)/final.def

# ---------------------------------------------------------------------------
# GDS and pictures
# ---------------------------------------------------------------------------

width-gds:     $(WIDTH_DIR)/final.gds
width-picture: $(WIDTH_DIR)/final.png
width-closeup: $(WIDTH_DIR)/width_closeup.png

$(WIDTH_KEYS)/gds.key: $(WIDTH_DIR)/final.def $(TOP_BLOCK_GDS) FORCE
	$(call stage_key,$@,TOP_CELL_GDS TOP_EMPTY_CELLS, \
	  $(WIDTH_KEYS)/13_full_width.key $(TOP_BLOCK_GDS) flow/top/gds_merge.py)

$(WIDTH_DIR)/final.gds: $(WIDTH_KEYS)/gds.key
	@echo "gds: $@"
	@klayout -zz -r flow/top/gds_merge.py \
	  -rd merge_def=$(WIDTH_DIR)/final.def -rd merge_gds=$@ \
	  -rd merge_tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd merge_lefs='$(TECH_LEF) $(TOP_CELL_LEF)' -rd merge_cells='$(TOP_CELL_GDS)' \
	  -rd merge_blocks='$(TOP_BLOCK_GDS)' -rd merge_empty='$(TOP_EMPTY_CELLS)' \
	  > $(WIDTH_DIR)/logs/final_gds.log 2>&1 || { tail -20 $(WIDTH_DIR)/logs/final_gds.log; exit 1; }

$(WIDTH_KEYS)/final_picture.key: $(WIDTH_DIR)/final.def FORCE
	$(call stage_key,$@,,$(WIDTH_KEYS)/13_full_width.key flow/top/picture.tcl)

$(WIDTH_DIR)/final.png: private export CELL_LEF := $(TOP_CELL_LEF)
$(WIDTH_DIR)/final.png: $(WIDTH_KEYS)/final_picture.key
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF='$(WIDTH_DIR)/final.def' PICTURE_PNG='$@' \
	openroad -threads 1 -no_splash -no_init -exit flow/top/picture.tcl \
	  > $(WIDTH_DIR)/logs/final_picture.log 2>&1 \
	  || { tail -20 $(WIDTH_DIR)/logs/final_picture.log; exit 1; }

# Close-up of the change: the used spares and the nets of their pins
WIDTH_CLOSEUP_WIDTH := 720

$(WIDTH_KEYS)/width_closeup.key: $(WIDTH_DIR)/final.def FORCE
	$(call stage_key,$@,WIDTH_CLOSEUP_WIDTH,$(WIDTH_KEYS)/13_full_width.key eco/width_picture.tcl)

$(WIDTH_DIR)/width_closeup.png: private export CELL_LEF := $(TOP_CELL_LEF)
$(WIDTH_DIR)/width_closeup.png: $(WIDTH_KEYS)/width_closeup.key
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF='$(WIDTH_DIR)/final.def' PICTURE_PNG='$@' \
	PICTURE_USED='$(WIDTH_USED)' PICTURE_WIDTH=$(WIDTH_CLOSEUP_WIDTH) \
	openroad -gui -threads 1 -no_splash -no_init -exit eco/width_picture.tcl \
	  > $(WIDTH_DIR)/logs/width_closeup.log 2>&1 \
	  || { tail -20 $(WIDTH_DIR)/logs/width_closeup.log; exit 1; }

# ---------------------------------------------------------------------------
# Hand-off views of the changed engine
# ---------------------------------------------------------------------------

# The same scripts as release 1.2's views, on the ECO's database
WIDTH_ABSTRACT    := $(WIDTH_DIR)/$(TOP).lef $(WIDTH_DIR)/final.v
WIDTH_SS_VIEWS    := $(WIDTH_DIR)/$(TOP)_ss.lib $(WIDTH_DIR)/$(TOP)_ss.spef
WIDTH_TT_VIEWS    := $(WIDTH_DIR)/$(TOP)_tt.lib
WIDTH_FF_VIEWS    := $(WIDTH_DIR)/$(TOP)_ff.lib $(WIDTH_DIR)/$(TOP)_ff.spef
WIDTH_HANDOFF_SDC := $(call handoff_files,$(WIDTH_DIR),$(TOP))

width-views: tile-gds tile-views $(WIDTH_DIR)/final.gds $(WIDTH_ABSTRACT) $(WIDTH_SS_VIEWS) \
             $(WIDTH_TT_VIEWS) $(WIDTH_FF_VIEWS) $(WIDTH_HANDOFF_SDC) check-spare-cells

$(WIDTH_KEYS)/abstract.key: $(WIDTH_DIR)/final.def FORCE
	$(call stage_key,$@,TOP_SIGNAL_LAYERS TOP_PHYSICAL_CELLS, \
	  $(WIDTH_KEYS)/13_full_width.key flow/load.tcl flow/top/stage_abstract.tcl)

$(WIDTH_ABSTRACT): private export DESIGN              := $(TOP)
$(WIDTH_ABSTRACT): private export SDC_FILE            := $(TOP_SDC)
$(WIDTH_ABSTRACT): private export CORNER_LIBS         := $(TOP_SLOW_LIBS)
$(WIDTH_ABSTRACT): private export DONT_USE            := $(LAYOUT_BARRED)
$(WIDTH_ABSTRACT): private export PLACE_SIGNAL_LAYERS := $(TOP_SIGNAL_LAYERS)
$(WIDTH_ABSTRACT): private export TOP_PHYSICAL_CELLS  := $(TOP_PHYSICAL_CELLS)
$(WIDTH_ABSTRACT) &: $(WIDTH_KEYS)/abstract.key
	$(call layout,flow/top/stage_abstract.tcl,$(WIDTH_DIR),11_abstract,final.odb)

$(WIDTH_KEYS)/views.key: $(WIDTH_DIR)/final.def $(TOP_VIEWS_SDC) $(TOP_TILE_TT_LIB) FORCE
	$(call stage_key,$@,TOP_SLOW_LIBS TOP_TYPICAL_LIBS TOP_FAST_LIBS, \
	  $(WIDTH_KEYS)/13_full_width.key $(TOP_VIEWS_SDC) $(TOP_SRAM_LIB) $(TOP_TILE_SS_LIB) \
	  $(TOP_TILE_TT_LIB) $(TOP_TILE_FF_LIB) flow/load.tcl flow/tile_views.tcl)

$(WIDTH_SS_VIEWS) $(WIDTH_TT_VIEWS) $(WIDTH_FF_VIEWS): private export DESIGN   := $(TOP)
$(WIDTH_SS_VIEWS) $(WIDTH_TT_VIEWS) $(WIDTH_FF_VIEWS): private export SDC_FILE := $(TOP_VIEWS_SDC)
$(WIDTH_SS_VIEWS) $(WIDTH_TT_VIEWS) $(WIDTH_FF_VIEWS): private export DONT_USE := $(LAYOUT_BARRED)

$(WIDTH_SS_VIEWS): private export VIEW_CORNER := ss
$(WIDTH_SS_VIEWS): private export CORNER_LIBS := $(TOP_SLOW_LIBS)
$(WIDTH_SS_VIEWS) &: $(WIDTH_KEYS)/views.key
	$(call layout,flow/tile_views.tcl,$(WIDTH_DIR),12_views_ss,final.odb)

$(WIDTH_TT_VIEWS): private export VIEW_CORNER := tt
$(WIDTH_TT_VIEWS): private export CORNER_LIBS := $(TOP_TYPICAL_LIBS)
$(WIDTH_TT_VIEWS): $(WIDTH_KEYS)/views.key
	$(call layout,flow/tile_views.tcl,$(WIDTH_DIR),12_views_tt,final.odb)

$(WIDTH_FF_VIEWS): private export VIEW_CORNER := ff
$(WIDTH_FF_VIEWS): private export CORNER_LIBS := $(TOP_FAST_LIBS)
$(WIDTH_FF_VIEWS) &: $(WIDTH_KEYS)/views.key
	$(call layout,flow/tile_views.tcl,$(WIDTH_DIR),12_views_ff,final.odb)

$(WIDTH_KEYS)/handoff.key: $(TOP_VIEWS_SDC) $(TOP_VIEWS_SHIFT_SDC) FORCE
	$(call stage_key,$@,TOP_SLOW_LIBS TOP_TYPICAL_LIBS TOP_FAST_LIBS HANDOFF_THREADS, \
	  $(WIDTH_KEYS)/views.key $(WIDTH_KEYS)/abstract.key $(TOP_VIEWS_SDC) $(TOP_VIEWS_SHIFT_SDC) \
	  scripts/handoff_sdc.tcl scripts/check_handoff_sdc.tcl)

$(WIDTH_HANDOFF_SDC): $(WIDTH_DIR)/$(TOP)_%.sdc: $(WIDTH_KEYS)/handoff.key $(WIDTH_DIR)/final.v \
                      $(WIDTH_SS_VIEWS) $(WIDTH_TT_VIEWS) $(WIDTH_FF_VIEWS)
	$(call handoff_sdc,$(TOP),$(top_libs_$(lastword $(subst _, ,$*))), \
	  $(WIDTH_DIR)/final.v,$(WIDTH_DIR)/$(TOP)_$(lastword $(subst _, ,$*)).spef, \
	  $(top_views_sdc_$(firstword $(subst _, ,$*))),$(firstword $(subst _, ,$*)), \
	  $(lastword $(subst _, ,$*)))

# The changed engine's Liberty models against its routed netlist, at the
# boundary ports of release 1.2
width-views-compare: $(WIDTH_DIR)/$(TOP)_func_ss.sdc $(WIDTH_DIR)/$(TOP)_func_ff.sdc \
                     $(WIDTH_SS_VIEWS) $(WIDTH_FF_VIEWS) $(WIDTH_DIR)/final.v
	$(call compare_views,$(WIDTH_DIR),$(COMPARE_PORTS) irq)

# ---------------------------------------------------------------------------
# Checks and sign-off
# ---------------------------------------------------------------------------

width-checks:  checks
width-signoff: signoff-levels

endif
