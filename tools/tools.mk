# ---------------------------------------------------------------------------
# tools.mk
# Synthesis and layout commands of the flow
# ---------------------------------------------------------------------------

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := laypnr

# Versions go into every stage key, so a new tool redoes the stages
SYNTH_VERSION  := $(shell $(SYNTH_TOOL) --version 2>/dev/null | head -1)
LAYOUT_VERSION := $(shell $(LAYOUT_TOOL) --version 2>/dev/null | head -1)
TOOL_VERSIONS  := SYNTH_VERSION LAYOUT_VERSION

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# $(call synthesize,TOP,RTL,SDC,OUT,DERATE) writes OUT/1_synth.v
define synthesize
	@mkdir -p $4/logs
	@echo "synthesis: $1"
	@SYNTH_RTL='$2' SYNTH_SDC='$3' SYNTH_OUT='$4' SYNTH_LATE_DERATE='$5' \
	SYNTH_LIBS='$(SLOW_LIBS)' SYNTH_LEFS='$(TECH_LEF) $(CELL_LEF)' \
	SYNTH_DONT_USE='$(SYNTH_BARRED)' SYNTH_THREADS='$(THREADS)' \
	$(SYNTH_TOOL) tools/synth.tcl $1 > $4/logs/1_synth.log 2>&1 \
	  || { tail -40 $4/logs/1_synth.log; exit 1; }
endef

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# $(call layout,SCRIPT,DIR,STAGE,INPUT) runs one stage script, which reads
# DIR/INPUT (a netlist or a database) and writes DIR/STAGE.odb and .def
define layout
	@mkdir -p $2/logs $2/reports
	@echo "layout: $3"
	@STAGE_DIR='$2' STAGE='$3' STAGE_INPUT='$4' \
	$(LAYOUT_TOOL) -threads $(THREADS) -no_splash -no_init -exit $1 \
	  > $2/logs/$3.log 2>&1 || { tail -40 $2/logs/$3.log; exit 1; }
endef

# $(call clock_skew_bound,PS) gives the tree builder's options that hold
# its skew to PS, for clock_tree_synthesis in a stage script. OpenROAD's own
# tree builder has no such bound.
clock_skew_bound = -max_skew $1

# $(call clock_tree_repair,PS) gives the command, for a stage script, that
# evens out a built clock tree on the current parasitics within a skew of
# PS. OpenROAD has no such command; there it is left empty.
clock_tree_repair = repair_clock_tree -max_skew $1

# $(call estimate_from_rules,RULES) gives the command, for a stage script,
# that has the parasitic estimates follow the extraction rules RULES.
# OpenROAD's estimates follow set_layer_rc alone; there it is left empty.
estimate_from_rules = set_extraction_rules_file $1

# $(call keep_placement) gives the options of repair_timing, for a stage
# script, that keep every placed cell where it stands and leave room only
# to new and resized cells. OpenROAD's repair_timing moves no placed cell;
# there it is left empty.
keep_placement = -skip_cell_moves -skip_placing_again

# $(call net_layer_range,MIN-MAX) gives the command, for a stage script,
# that keeps the nets named after it to the routing layers MIN to MAX in
# global and detailed routing. OpenROAD has no such command; there it is
# left empty, and the router may take any layer of set_routing_layers.
net_layer_range = set_net_routing -layers $1
