# ---------------------------------------------------------------------------
# top.mk
# Spare-cell engine: sources, floorplan and the spare-cell stage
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

# Spare cells: clusters at the loader, sequencer, register file, output
# stage, launch registers and activation writer, one at each of the four
# row pipeline stages in the channels, which also serves the clk reset
# synchronizer, then five more where the registers of the west and east
# regions are farthest from a cluster, eleven spares a cluster. A
# cluster's flops take the clock of most registers of its slice, so that
# those at the register file are on aclk.
TOP_SPARE_CELLS    := SDFHx1_ASAP7_75t_R 2 INVx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 1 \
                      NOR2x1_ASAP7_75t_R 1 BUFx2_ASAP7_75t_R 1 AO21x1_ASAP7_75t_R 1 \
                      OA21x2_ASAP7_75t_R 1 AO32x1_ASAP7_75t_R 1 XOR2x2_ASAP7_75t_R 1
TOP_SPARE_TIE_HIGH := $(SPARE_TIE_HIGH)
TOP_SPARE_TIE_LOW  := $(SPARE_TIE_LOW)
TOP_SPARE_UNITS    := u_loader 4 u_sequencer 2 u_control 2 u_output 3 u_launch 2 u_act_writer 2 \
                      u_row_pipe 4
TOP_SPARE_FILL     := 5
TOP_SPARE_ROW_BLOCK := $(TILE)
TOP_SPARES         := TOP_SPARE_CELLS TOP_SPARE_TIE_HIGH TOP_SPARE_TIE_LOW \
                      TOP_SPARE_UNITS TOP_SPARE_FILL TOP_SPARE_ROW_BLOCK
TOP_STITCH_INPUT   := 5_spare_cells
