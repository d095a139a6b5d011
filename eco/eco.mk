# ---------------------------------------------------------------------------
# eco.mk
# Registered irq as an ECO on release 1.0's engine
# ---------------------------------------------------------------------------

# Release 1.0's sources and flow stay as they are and still build its
# routed engine, which is the start of this ECO. The RTL and testbench
# changes are patches, applied here to a copy.
ECO         := mxu_top_eco
ECO_DIR     := $(BUILD)/$(ECO)
ECO_KEYS    := $(ECO_DIR)/keys
ECO_SRC     := $(ECO_DIR)/src
ECO_PATCHES := eco/irq_register.patch eco/irq_register_tb.patch
ECO_RTL     := $(TOP_RTL:%=$(ECO_SRC)/%)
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
