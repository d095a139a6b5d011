# ---------------------------------------------------------------------------
# common.mk
# Kit views, stage keys and shared settings
# ---------------------------------------------------------------------------

SHELL        := /bin/bash
BUILD        := build
THREADS      := 8
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Kit views
# ---------------------------------------------------------------------------

# Threshold flavours in use: L (LVT) and R (RVT); SLVT stays out
VTS      := L R

# A speed grade (make GRADE=1100) builds in folders of its own, with its
# settings from flow/grade_GRADE/ on top of these. GRADE_SETTINGS names
# what its stage keys add.
GRADE_SETTINGS :=
include $(GRADE:%=flow/grade_%/common.mk)
LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEF := $(foreach vt,$(VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# $(call corner_libs,SS|TT|FF): the Liberty files of one corner
corner_libs = $(foreach vt,$(VTS), \
                $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$1_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$1_nldm_220122.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$1_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$1_nldm_211120.lib.gz \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$1_nldm_220123.lib)

SLOW_LIBS := $(call corner_libs,SS)
FAST_LIBS := $(call corner_libs,FF)
TYPICAL_LIBS := $(call corner_libs,TT)

export PLATFORM_DIR TECH_LEF CELL_LEF

# ---------------------------------------------------------------------------
# Cells
# ---------------------------------------------------------------------------

# The kit's congested cells, the flop without a scan twin, falling-edge and
# asynchronous flops, and the cells that only the flow places (scan flops,
# latches). Clock gates come from the RTL's own wrapper.
KIT_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7*
SYNTH_BARRED  := $(KIT_DONT_USE) DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*
LAYOUT_BARRED := $(KIT_DONT_USE) DFFHQx4_* DFFLQ* DFFASRHQN* DFFHQN* SDFL* DHL* DLL*

# ---------------------------------------------------------------------------
# Stage keys
# ---------------------------------------------------------------------------

# $(call stage_key,KEY,SETTINGS,FILES) writes the names and values of the
# settings and a sum of each file into KEY, and touches KEY only when that
# text changes. A stage depends on its key, so it is redone when the content
# of an input changes, never for a date alone.
define stage_key
	@mkdir -p $(dir $1)
	@{ $(foreach name,$2,printf '%s=%s\n' '$(name)' '$(strip $($(name)))';) \
	   sha256sum $3; } > $1.new
	@if cmp -s $1.new $1; then rm -f $1.new; \
	 else mv -f $1.new $1; echo "$(notdir $1): inputs changed"; fi
endef

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

# $(call picture,DEF,PNG) draws a layout from its DEF in OpenROAD's viewer
define picture
	@echo "picture: $2"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF='$1' PICTURE_PNG='$2' \
	openroad -threads 1 -no_splash -no_init -exit flow/picture.tcl \
	  > $(dir $2)logs/$(notdir $(basename $2))_picture.log 2>&1 \
	  || { tail -20 $(dir $2)logs/$(notdir $(basename $2))_picture.log; exit 1; }
endef
