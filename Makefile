# ---------------------------------------------------------------------------
# Makefile
# Monteria-MXU implementation flow, one include per level
# ---------------------------------------------------------------------------

.DEFAULT_GOAL := tile

LEVELS := tile top

include flow/common.mk
include tools/tools.mk
include $(LEVELS:%=flow/%.mk)

.PHONY: $(LEVELS:%=clean-%)
$(LEVELS:%=clean-%): clean-%:
	rm -rf $(BUILD)/mxu_$*
