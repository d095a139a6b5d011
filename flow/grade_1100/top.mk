# ---------------------------------------------------------------------------
# top.mk
# 1.1 GHz grade: engine settings by stage
# ---------------------------------------------------------------------------

# Synthesis: release 1.1's RTL, the sources with the irq patch applied
TOP_SOURCES := $(BUILD)/mxu_top_eco/src/patched
TOP_RTL     := $(TOP_RTL_FILES:%=$(dir $(TOP_SOURCES))%)

# Floorplan: the loader strip of the 1.0 GHz engine, which fixes the outline
# at 648.054 um by 137.7 um, and every signal pin from that engine's own
# floorplan, which its make builds
TOP_LOADER_STRIP    := 24.048
TOP_PIN_SOURCE      := $(BUILD)/$(TOP)/2_floorplan.def
TOP_FLOORPLAN       += TOP_LOADER_STRIP TOP_PIN_SOURCE
TOP_FLOORPLAN_FILES := $(TOP_PIN_SOURCE)
GRADE_EXPORTS       += TOP_LOADER_STRIP TOP_PIN_SOURCE
export TOP_LOADER_STRIP TOP_PIN_SOURCE

$(TOP_PIN_SOURCE):
	env $(GRADE_EXPORTS:%=-u %) $(MAKE) --no-print-directory GRADE= top-floorplan

# Clock tree and repair: hold cells stay LVT and RVT, since an SLVT delay
# cell gives less delay for more leakage
TOP_HOLD_CELLS := $(foreach vt,L R,HB*_ASAP7_75t_$(vt))

# ECO: slew of the nets that case analysis holds constant, up to 310 ps
# against the kit's 320 ps, because sign-off found the loader's scan enable
# net at 325 ps, which the mode scenes do not time (run 36)
TOP_ECO_CASE_SLEW := 310
