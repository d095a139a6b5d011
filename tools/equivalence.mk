# ---------------------------------------------------------------------------
# equivalence.mk
# Equivalence check of a layout netlist against the RTL
# ---------------------------------------------------------------------------

EQUIV_TOOL := eqcheck

# Wall-clock budget of one proof in seconds; the tile takes seconds
EQUIV_WALL := 1200

# $(call prove_equivalence,TOP,RTL,NETLIST,STAGES,DIR,CLOCKS,CONSTANTS,REMOVED,BOXES)
# proves NETLIST equal to the RTL of TOP, with the synthesis stages in
# STAGES as hints, in the folder DIR. CONSTANTS are NAME=VALUE words for
# inputs held during the proof, REMOVED the outputs that only the netlist
# has, and BOXES the modules compared at their pins.
define prove_equivalence
	@mkdir -p $(dir $5)
	@echo "equivalence: $1"
	@EQUIV_TOP='$1' EQUIV_RTL='$2' EQUIV_NETLIST='$3' EQUIV_STAGES='$4' EQUIV_DIR='$5' \
	EQUIV_CLOCKS='$6' EQUIV_CONSTANTS='$7' EQUIV_REMOVED='$8' EQUIV_BOXES='$9' \
	EQUIV_LIBS='$(SLOW_LIBS)' EQUIV_THREADS='$(THREADS)' EQUIV_WALL='$(EQUIV_WALL)' \
	bash tools/equivalence.sh > $5.log 2>&1 || { tail -40 $5.log; exit 1; }
	@grep -m 1 'Verdict:' $5.log | sed 's/^.*Verdict:/Verdict:/'
endef
