# ---------------------------------------------------------------------------
# eco.mk
# Registered irq as an ECO on release 1.0's engine
# ---------------------------------------------------------------------------

# The sources and flow of release 1.0's engine still build its routed
# engine, which is the start of this ECO. The RTL and testbench changes are
# patches, applied here to a copy, which is also the source of the current
# engines. The last patch adds the testbench's checks of the stream reset
# gating and of the output regions.
ECO         := mxu_top_eco
ECO_DIR     := $(BUILD)/$(ECO)
ECO_KEYS    := $(ECO_DIR)/keys
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/irq_register.patch eco/irq_register_tb.patch eco/stream_reset_tb.patch
ECO_RTL     := $(TOP_RTL_FILES:%=$(ECO_SRC)/%)
ECO_START   := $(TOP_DIR)/final.odb

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

.PHONY: eco-src eco-synth eco
eco-src:   $(ECO_SRC)/patched
eco-synth: $(ECO_DIR)/1_synth.v

$(ECO_KEYS)/src.key: FORCE
	$(call stage_key,$@,,$(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh)) $(ECO_PATCHES))

$(ECO_SRC)/patched: $(ECO_KEYS)/src.key
	@echo "patch: $(ECO_PATCHES)"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

# Synthesis of the patched RTL as release 1.0's engine was synthesized.
# The ECO takes its new cells from this netlist, and equivalence compares
# the layout with it.
$(ECO_KEYS)/1_synth.key: $(ECO_SRC)/patched $(TOP_TILE_VIEWS) FORCE
	$(call stage_key,$@,VTS SYNTH_BARRED THREADS TOP_SYNTH_DERATE $(TOOL_VERSIONS), \
	  $(ECO_RTL) $(TOP_SDC) $(TOP_SRAM_LIB) $(TOP_TILE_SS_LIB) tools/synth.tcl tools/tools.mk)

$(ECO_DIR)/1_synth.v: private SLOW_LIBS := $(TOP_SLOW_LIBS)
$(ECO_DIR)/1_synth.v: $(ECO_KEYS)/1_synth.key
	$(call synthesize,$(TOP),$(ECO_RTL),$(TOP_SDC),$(ECO_DIR),$(TOP_SYNTH_DERATE))

# ---------------------------------------------------------------------------
# ECO on the routed engine
# ---------------------------------------------------------------------------

# The register, the net that its logic shares with release 1.0 and the
# port that it drives; scan chain 9 takes the new flop
ECO_SETTINGS := ECO_REGISTER ECO_KEPT_NET ECO_PORT ECO_SCAN_CHAIN ECO_PREFIX
ECO_REGISTER   := u_control.irq_register
ECO_KEPT_NET   := u_control.irq_pending
ECO_PORT       := irq
ECO_SCAN_CHAIN := 9
ECO_PREFIX     := eco_irq_

# Repair: the timing ECO stage's guard and margins. The guard may be set
# apart on make's command line to try the repair on this change.
ECO_HOLD_GUARD := $(TOP_ECO_HOLD_GUARD)

.PHONY: eco
eco: $(ECO_DIR)/12_irq_register.odb

$(ECO_KEYS)/12_irq_register.key: $(ECO_DIR)/1_synth.v $(ECO_START) FORCE
	$(call stage_key,$@,$(ECO_SETTINGS) TOP_ECO_MODES ECO_HOLD_GUARD TOP_ECO_KEEP_PLACEMENT \
	  TOP_HOLD_MARGIN TOP_HOLD_CELLS TOP_FILL_CELLS TOP_SCAN_FROM TOP_SCAN_TO TOP_SLOW_LIBS \
	  TOP_FAST_LIBS LAYOUT_BARRED $(TOOL_VERSIONS), \
	  $(ECO_DIR)/1_synth.v $(TOP_KEYS)/11_eco.key $(filter %.sdc,$(TOP_ECO_MODES)) \
	  $(TOP_DIR)/reports/6_scan_stitch.txt eco/irq_register.tcl)

$(ECO_DIR)/12_irq_register.odb: private export ECO_START           := $(ECO_START)
$(ECO_DIR)/12_irq_register.odb: private export ECO_NETLIST         := $(ECO_DIR)/1_synth.v
$(ECO_DIR)/12_irq_register.odb: private export ECO_START_CHAINS    := $(TOP_DIR)/reports/6_scan_stitch.txt
$(ECO_DIR)/12_irq_register.odb: private export ECO_REGISTER        := $(ECO_REGISTER)
$(ECO_DIR)/12_irq_register.odb: private export ECO_KEPT_NET        := $(ECO_KEPT_NET)
$(ECO_DIR)/12_irq_register.odb: private export ECO_PORT            := $(ECO_PORT)
$(ECO_DIR)/12_irq_register.odb: private export ECO_SCAN_CHAIN      := $(ECO_SCAN_CHAIN)
$(ECO_DIR)/12_irq_register.odb: private export ECO_PREFIX          := $(ECO_PREFIX)
$(ECO_DIR)/12_irq_register.odb: private export ECO_SCAN_FROM       := $(TOP_SCAN_FROM)
$(ECO_DIR)/12_irq_register.odb: private export ECO_SCAN_TO         := $(TOP_SCAN_TO)
$(ECO_DIR)/12_irq_register.odb: private export ECO_MODES           := $(TOP_ECO_MODES)
$(ECO_DIR)/12_irq_register.odb: private export ECO_HOLD_GUARD      := $(ECO_HOLD_GUARD)
$(ECO_DIR)/12_irq_register.odb: private export ECO_KEEP_PLACEMENT  := $(TOP_ECO_KEEP_PLACEMENT)
$(ECO_DIR)/12_irq_register.odb: private export ECO_HOLD_MARGIN     := $(TOP_HOLD_MARGIN)
$(ECO_DIR)/12_irq_register.odb: private export ECO_HOLD_CELLS      := $(TOP_HOLD_CELLS)
$(ECO_DIR)/12_irq_register.odb: private export ECO_FILL_CELLS      := $(TOP_FILL_CELLS)
$(ECO_DIR)/12_irq_register.odb: private export CORNER_LIBS         := $(TOP_SLOW_LIBS)
$(ECO_DIR)/12_irq_register.odb: private export FAST_CORNER_LIBS    := $(TOP_FAST_LIBS)
$(ECO_DIR)/12_irq_register.odb: private export DONT_USE            := $(LAYOUT_BARRED)
$(ECO_DIR)/12_irq_register.odb: private export PLACE_SIGNAL_LAYERS := $(TOP_SIGNAL_LAYERS)
$(ECO_DIR)/12_irq_register.odb: private export PLACE_CLOCK_LAYERS  := $(TOP_CLOCK_LAYERS)
$(ECO_DIR)/12_irq_register.odb: $(ECO_KEYS)/12_irq_register.key
	$(call layout,eco/irq_register.tcl,$(ECO_DIR),12_irq_register,1_synth.v)

# The database and DEF after the ECO, which GDS and sign-off read
$(ECO_DIR)/final.odb $(ECO_DIR)/final.def &: $(ECO_DIR)/12_irq_register.odb
	cp $(ECO_DIR)/12_irq_register.odb $(ECO_DIR)/final.odb
	cp $(ECO_DIR)/12_irq_register.def $(ECO_DIR)/final.def

# GDS and picture, as the engine's
.PHONY: eco-gds eco-picture
eco-gds:     $(ECO_DIR)/final.gds
eco-picture: $(ECO_DIR)/final.png

$(ECO_KEYS)/gds.key: $(ECO_DIR)/final.def $(TOP_BLOCK_GDS) FORCE
	$(call stage_key,$@,TOP_CELL_GDS TOP_EMPTY_CELLS, \
	  $(ECO_KEYS)/12_irq_register.key $(TOP_BLOCK_GDS) flow/top/gds_merge.py)

$(ECO_DIR)/final.gds: $(ECO_KEYS)/gds.key
	@echo "gds: $@"
	@klayout -zz -r flow/top/gds_merge.py \
	  -rd merge_def=$(ECO_DIR)/final.def -rd merge_gds=$@ \
	  -rd merge_tech=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd merge_lefs='$(TECH_LEF) $(TOP_CELL_LEF)' -rd merge_cells='$(TOP_CELL_GDS)' \
	  -rd merge_blocks='$(TOP_BLOCK_GDS)' -rd merge_empty='$(TOP_EMPTY_CELLS)' \
	  > $(ECO_DIR)/logs/final_gds.log 2>&1 || { tail -20 $(ECO_DIR)/logs/final_gds.log; exit 1; }

$(ECO_KEYS)/final_picture.key: $(ECO_DIR)/final.def FORCE
	$(call stage_key,$@,,$(ECO_KEYS)/12_irq_register.key flow/top/picture.tcl)

$(ECO_DIR)/final.png: private export CELL_LEF := $(TOP_CELL_LEF)
$(ECO_DIR)/final.png: $(ECO_KEYS)/final_picture.key
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF='$(ECO_DIR)/final.def' PICTURE_PNG='$@' \
	openroad -threads 1 -no_splash -no_init -exit flow/top/picture.tcl \
	  > $(ECO_DIR)/logs/final_picture.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/final_picture.log; exit 1; }

# Close-up of the change: the new cells and their nets around the register
# and the irq pin
.PHONY: eco-closeup
eco-closeup: $(ECO_DIR)/eco_closeup.png

$(ECO_KEYS)/eco_closeup.key: $(ECO_DIR)/final.def FORCE
	$(call stage_key,$@,ECO_PORT,$(ECO_KEYS)/12_irq_register.key eco/picture.tcl)

$(ECO_DIR)/eco_closeup.png: private export CELL_LEF := $(TOP_CELL_LEF)
$(ECO_DIR)/eco_closeup.png: $(ECO_KEYS)/eco_closeup.key
	@echo "picture: $@"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF='$(ECO_DIR)/final.def' PICTURE_PNG='$@' \
	ECO_REPORT='$(ECO_DIR)/reports/12_irq_register.txt' ECO_PORT='$(ECO_PORT)' \
	PICTURE_MARGIN_UM=5 PICTURE_WIDTH=560 \
	openroad -gui -threads 1 -no_splash -no_init -exit eco/picture.tcl \
	  > $(ECO_DIR)/logs/eco_closeup.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/eco_closeup.log; exit 1; }

# ---------------------------------------------------------------------------
# Hand-off views of the changed engine
# ---------------------------------------------------------------------------

# The same scripts as release 1.0's views, on the ECO's database
ECO_ABSTRACT    := $(ECO_DIR)/$(TOP).lef $(ECO_DIR)/final.v
ECO_SS_VIEWS    := $(ECO_DIR)/$(TOP)_ss.lib $(ECO_DIR)/$(TOP)_ss.spef
ECO_TT_VIEWS    := $(ECO_DIR)/$(TOP)_tt.lib
ECO_FF_VIEWS    := $(ECO_DIR)/$(TOP)_ff.lib $(ECO_DIR)/$(TOP)_ff.spef
ECO_HANDOFF_SDC := $(call handoff_files,$(ECO_DIR),$(TOP))

.PHONY: eco-views
eco-views: $(ECO_DIR)/final.gds $(ECO_ABSTRACT) $(ECO_SS_VIEWS) $(ECO_TT_VIEWS) \
           $(ECO_FF_VIEWS) $(ECO_HANDOFF_SDC)

$(ECO_KEYS)/abstract.key: $(ECO_DIR)/final.def FORCE
	$(call stage_key,$@,TOP_SIGNAL_LAYERS TOP_PHYSICAL_CELLS, \
	  $(ECO_KEYS)/12_irq_register.key flow/load.tcl flow/top/stage_abstract.tcl)

$(ECO_ABSTRACT): private export DESIGN              := $(TOP)
$(ECO_ABSTRACT): private export SDC_FILE            := $(TOP_SDC)
$(ECO_ABSTRACT): private export CORNER_LIBS         := $(TOP_SLOW_LIBS)
$(ECO_ABSTRACT): private export DONT_USE            := $(LAYOUT_BARRED)
$(ECO_ABSTRACT): private export PLACE_SIGNAL_LAYERS := $(TOP_SIGNAL_LAYERS)
$(ECO_ABSTRACT): private export TOP_PHYSICAL_CELLS  := $(TOP_PHYSICAL_CELLS)
$(ECO_ABSTRACT) &: $(ECO_KEYS)/abstract.key
	$(call layout,flow/top/stage_abstract.tcl,$(ECO_DIR),11_abstract,final.odb)

$(ECO_KEYS)/views.key: $(ECO_DIR)/final.def $(TOP_VIEWS_SDC) $(TOP_TILE_TT_LIB) FORCE
	$(call stage_key,$@,TOP_SLOW_LIBS TOP_TYPICAL_LIBS TOP_FAST_LIBS, \
	  $(ECO_KEYS)/12_irq_register.key $(TOP_VIEWS_SDC) $(TOP_SRAM_LIB) $(TOP_TILE_SS_LIB) \
	  $(TOP_TILE_TT_LIB) $(TOP_TILE_FF_LIB) flow/load.tcl flow/tile_views.tcl)

$(ECO_SS_VIEWS) $(ECO_TT_VIEWS) $(ECO_FF_VIEWS): private export DESIGN   := $(TOP)
$(ECO_SS_VIEWS) $(ECO_TT_VIEWS) $(ECO_FF_VIEWS): private export SDC_FILE := $(TOP_VIEWS_SDC)
$(ECO_SS_VIEWS) $(ECO_TT_VIEWS) $(ECO_FF_VIEWS): private export DONT_USE := $(LAYOUT_BARRED)

$(ECO_SS_VIEWS): private export VIEW_CORNER := ss
$(ECO_SS_VIEWS): private export CORNER_LIBS := $(TOP_SLOW_LIBS)
$(ECO_SS_VIEWS) &: $(ECO_KEYS)/views.key
	$(call layout,flow/tile_views.tcl,$(ECO_DIR),12_views_ss,final.odb)

$(ECO_TT_VIEWS): private export VIEW_CORNER := tt
$(ECO_TT_VIEWS): private export CORNER_LIBS := $(TOP_TYPICAL_LIBS)
$(ECO_TT_VIEWS): $(ECO_KEYS)/views.key
	$(call layout,flow/tile_views.tcl,$(ECO_DIR),12_views_tt,final.odb)

$(ECO_FF_VIEWS): private export VIEW_CORNER := ff
$(ECO_FF_VIEWS): private export CORNER_LIBS := $(TOP_FAST_LIBS)
$(ECO_FF_VIEWS) &: $(ECO_KEYS)/views.key
	$(call layout,flow/tile_views.tcl,$(ECO_DIR),12_views_ff,final.odb)

$(ECO_KEYS)/handoff.key: $(TOP_VIEWS_SDC) $(TOP_VIEWS_SHIFT_SDC) FORCE
	$(call stage_key,$@,TOP_SLOW_LIBS TOP_TYPICAL_LIBS TOP_FAST_LIBS HANDOFF_THREADS, \
	  $(ECO_KEYS)/views.key $(ECO_KEYS)/abstract.key $(TOP_VIEWS_SDC) $(TOP_VIEWS_SHIFT_SDC) \
	  scripts/handoff_sdc.tcl scripts/check_handoff_sdc.tcl)

$(ECO_HANDOFF_SDC): $(ECO_DIR)/$(TOP)_%.sdc: $(ECO_KEYS)/handoff.key $(ECO_DIR)/final.v \
                    $(ECO_SS_VIEWS) $(ECO_TT_VIEWS) $(ECO_FF_VIEWS)
	$(call handoff_sdc,$(TOP),$(top_libs_$(lastword $(subst _, ,$*))), \
	  $(ECO_DIR)/final.v,$(ECO_DIR)/$(TOP)_$(lastword $(subst _, ,$*)).spef, \
	  $(top_views_sdc_$(firstword $(subst _, ,$*))),$(firstword $(subst _, ,$*)), \
	  $(lastword $(subst _, ,$*)))

# The changed engine's Liberty models against its routed netlist, at the
# boundary ports of release 1.0 and at irq. A grade compares its own engine,
# which has release 1.1's ports.
.PHONY: views-compare
ifeq ($(GRADE),)
views-compare: $(ECO_DIR)/$(TOP)_func_ss.sdc $(ECO_DIR)/$(TOP)_func_ff.sdc $(ECO_SS_VIEWS) \
               $(ECO_FF_VIEWS) $(ECO_DIR)/final.v
	$(call compare_views,$(ECO_DIR),$(COMPARE_PORTS) irq)
else
views-compare: $(TOP_DIR)/$(TOP)_func_ss.sdc $(TOP_DIR)/$(TOP)_func_ff.sdc $(TOP_SS_VIEWS) \
               $(TOP_FF_VIEWS) $(TOP_DIR)/final.v
	$(call compare_views,$(TOP_DIR),$(COMPARE_PORTS) irq)
endif
