# ---------------------------------------------------------------------------
# ci.mk
# Checks that run on every landing
# ---------------------------------------------------------------------------

# The steps run one at a time, each tool and sign-off on four threads
CI_DIR     := $(BUILD)/ci$(GRADE:%=_%)
CI_THREADS ?= 4

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

# Sign-off checks of function, coverage included from RTL freeze on, and
# the verdicts that pass here
CI_FUNCTION := lock,design,bench,mutants,coverage
CI_VERDICTS := SIGNOFF PASS|SIGNOFF OPEN|SIGNOFF PARTIAL

# Counts of the placed stage's own checks, each of which must be 0
CI_CHECKS   := unmatched_constraints unconstrained_endpoints unclocked_registers \
               illegal_macros overlapping_macros unconnected_supply_pins
CI_MODES    := func shift

# Floorplan targets. Utilization is in percent of the core at the tile and
# of the west and east regions at the engine. The floorplan aims at the
# plan's figure, and the bar stands 2 points over it, so that a few more
# repair or hold buffers do not fail a landing. The routed tile is held to
# the same bar.
CI_TILE_UTILIZATION     := 58
CI_TILE_UTILIZATION_MAX ?= 60
CI_TOP_UTILIZATION      := 52
CI_TOP_UTILIZATION_MAX  ?= 54
CI_TILE_LAYER_TOP       := M6
CI_TOP_LAYER_TOP        := M7
CI_TOP_SUPPLY_TOP       := M9
CI_CHANNEL_MAX          := 10
CI_CHAIN_BALANCE        := 0.10

# ---------------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------------

# The function checks run once, on the current sources, in the background
# from the start, and the flow steps of the grade's levels and then of the
# spare-cell levels run meanwhile in this order, the first that fails
# ending them. Release 1.0's levels are frozen, and make signoff rebuilds
# them.
CI_FLOW  := tile-flow top-flow tile-equivalence tile-early top-early floorplan
CI_GRADE := 1100
CI_SPARE := spare
CI_STEPS := tools model $(CI_FLOW:%=grade-%) $(CI_FLOW:%=spare-%)

.PHONY: ci $(addprefix ci-,tools model function $(CI_FLOW)) ci-tile-function ci-top-function ci-floorplan-tile \
        ci-floorplan-tile-routed ci-floorplan-top

ci:
	@rm -rf $(CI_DIR) $(CI_DIR)_$(CI_GRADE) $(CI_DIR)_$(CI_SPARE)
	@mkdir -p $(CI_DIR)/logs
	@set -o pipefail; \
	( start=$$SECONDS; \
	  if $(MAKE) --no-print-directory THREADS=$(CI_THREADS) ci-function \
	       > $(CI_DIR)/logs/function.log 2>&1; then \
	    result=PASS; \
	  else \
	    result=FAIL; \
	  fi; \
	  printf '%-22s %s %6d s\n' function $$result $$((SECONDS - start)) > $(CI_DIR)/function.txt ) & \
	function=$$!; \
	for step in $(CI_STEPS); do \
	  echo "=== ci: $$step"; \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory THREADS=$(CI_THREADS) ci-$$step 2>&1 \
	       | tee $(CI_DIR)/logs/$$step.log; then \
	    result=PASS; \
	  else \
	    result=FAIL; \
	  fi; \
	  seconds=$$((SECONDS - start)); \
	  printf 'ci: %-22s %s in %d s\n' $$step $$result $$seconds; \
	  printf '%-22s %s %6d s\n' $$step $$result $$seconds >> $(CI_DIR)/summary.txt; \
	  [ $$result = PASS ] || break; \
	done; \
	wait $$function; \
	echo "=== ci: function"; \
	cat $(CI_DIR)/logs/function.log; \
	if [ -f $(CI_DIR)/function.txt ]; then \
	  cat $(CI_DIR)/function.txt >> $(CI_DIR)/summary.txt; \
	else \
	  printf '%-22s %s %6d s\n' function FAIL 0 >> $(CI_DIR)/summary.txt; \
	fi; \
	echo "=== ci: summary"; \
	cat $(CI_DIR)/summary.txt; \
	echo "ci: $$(grep -c ' PASS ' $(CI_DIR)/summary.txt) passed, $$(grep -c ' FAIL ' $(CI_DIR)/summary.txt) failed"; \
	if grep -q ' FAIL ' $(CI_DIR)/summary.txt; then echo "CI FAIL"; exit 1; fi; \
	echo "CI PASS"

# A grade's step is the same step made in the grade's folders
ci-grade-%: FORCE
	@$(MAKE) --no-print-directory GRADE=$(CI_GRADE) ci-$*

ci-spare-%: FORCE
	@$(MAKE) --no-print-directory GRADE=$(CI_SPARE) ci-$*

# ---------------------------------------------------------------------------
# Tools
# ---------------------------------------------------------------------------

CI_TOOLS := $(SYNTH_TOOL) $(LAYOUT_TOOL) $(EQUIV_TOOL) signoff openroad verilator

ci-tools:
	@for tool in $(CI_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "ci: $$tool is not installed"; exit 1; }; \
	  printf '%-10s %s\n' $$tool "$$($$tool --version 2>&1 | head -1)"; \
	done

# ---------------------------------------------------------------------------
# Reference model
# ---------------------------------------------------------------------------

ci-model:
	python3 model/test_model.py

# ---------------------------------------------------------------------------
# Function sign-off
# ---------------------------------------------------------------------------

# $(call ci_signoff,CONFIG,OPTIONS,OUT) runs sign-off with its log beside
# OUT, and fails on its exit or on a verdict other than CI_VERDICTS
define ci_signoff
	@mkdir -p $(dir $3)
	@set -o pipefail; signoff run $1 $2 -j $(CI_THREADS) --out $3 2>&1 | tee $3.log
	@grep '^SIGNOFF ' $3.log | tail -n 1 | grep -Eq '^($(CI_VERDICTS))' \
	  || { echo "ci: the verdict is none of $(CI_VERDICTS)"; exit 1; }
endef

# The two levels' function checks run side by side, each on CI_THREADS, on
# the spare-cell levels of the 1.0 GHz product. Both run the engine
# testbench on the current sources with the patches of the irq ECO and of
# the stream reset tests.
CI_FUNCTION_LEVELS := $(TILE)_$(CI_SPARE) $(TOP)_$(CI_SPARE)

ci-function:
	@$(MAKE) --no-print-directory -j 2 --output-sync=target ci-tile-function ci-top-function

ci-tile-function: $(ECO_SRC)/patched
	$(call ci_signoff,signoff/$(word 1,$(CI_FUNCTION_LEVELS)).toml,--only $(CI_FUNCTION),$(CI_DIR)/tile_function)

ci-top-function: $(ECO_SRC)/patched
	$(call ci_signoff,signoff/$(word 2,$(CI_FUNCTION_LEVELS)).toml,--only $(CI_FUNCTION),$(CI_DIR)/top_function)

# ---------------------------------------------------------------------------
# Flow through scan stitching, and its checks in each mode
# ---------------------------------------------------------------------------

# $(call ci_judge,REPORT) prints each count of CI_CHECKS in REPORT and
# fails where one is over 0 or missing
define ci_judge
	@awk -v checks='$(CI_CHECKS)' -v report='$1' ' \
	  $$1 == "check" { count[$$2] = $$3 } \
	  END { \
	    split(checks, names, " "); \
	    failed = 0; \
	    for (i = 1; i in names; i++) { \
	      name = names[i]; \
	      if (!(name in count)) { printf "FAIL  %-26s missing from %s\n", name, report; failed = 1 } \
	      else if (count[name] > 0) { printf "FAIL  %-26s %d\n", name, count[name]; failed = 1 } \
	      else { printf "PASS  %-26s 0\n", name } \
	    } \
	    exit failed \
	  }' $1 || { echo "report $1:"; cat $1; exit 1; }
endef

# The tile reads its mode from SIGNOFF_MODE, as in sign-off. The func run
# also writes the netlist for the equivalence check. Make exports no private
# value of a pattern, so each report has its own.
CI_TILE_NETLIST := $(TILE_DIR)/6_scan_stitch.v

$(TILE_DIR)/reports/6_checks_func.txt:  private export SIGNOFF_MODE  := func
$(TILE_DIR)/reports/6_checks_func.txt:  private export CHECK_NETLIST := $(CI_TILE_NETLIST)
$(TILE_DIR)/reports/6_checks_shift.txt: private export SIGNOFF_MODE  := shift
$(TILE_DIR)/reports/6_checks_%.txt: $(TILE_DIR)/6_scan_stitch.odb FORCE
	$(call layout,flow/ci_checks.tcl,$(TILE_DIR),6_checks_$*,6_scan_stitch.odb)

ci-tile-flow: $(CI_MODES:%=$(TILE_DIR)/reports/6_checks_%.txt)
	@echo "$(TILE) in func mode:"
	$(call ci_judge,$(TILE_DIR)/reports/6_checks_func.txt)
	@echo "$(TILE) in shift mode:"
	$(call ci_judge,$(TILE_DIR)/reports/6_checks_shift.txt)

# The engine has one constraint file for each mode
CI_TOP_CHECKS := $(CI_MODES:%=$(TOP_DIR)/reports/6_checks_%.txt)

$(CI_TOP_CHECKS): private export DESIGN      := $(TOP)
$(CI_TOP_CHECKS): private export CORNER_LIBS := $(TOP_SLOW_LIBS)
$(TOP_DIR)/reports/6_checks_func.txt:  private export SDC_FILE := constraints/$(TOP)_func.sdc
$(TOP_DIR)/reports/6_checks_shift.txt: private export SDC_FILE := constraints/$(TOP)_shift.sdc
$(TOP_DIR)/reports/6_checks_%.txt: $(TOP_DIR)/6_scan_stitch.odb FORCE
	$(call layout,flow/ci_checks.tcl,$(TOP_DIR),6_checks_$*,6_scan_stitch.odb)

# The engine's sign-off configuration names every timing and abstract view
# of the tile; the tile's hand-off constraints are not needed here
CI_TILE_VIEWS := $(TILE_DIR)/$(TILE).lef $(TILE_DIR)/final.v $(TILE_DIR)/$(TILE)_ss.lib \
                 $(TILE_DIR)/$(TILE)_tt.lib $(TILE_DIR)/$(TILE)_ff.lib

ci-top-flow: $(CI_TILE_VIEWS) $(CI_TOP_CHECKS)
	@echo "$(TOP) in func mode:"
	$(call ci_judge,$(TOP_DIR)/reports/6_checks_func.txt)
	@echo "$(TOP) in shift mode:"
	$(call ci_judge,$(TOP_DIR)/reports/6_checks_shift.txt)

# ---------------------------------------------------------------------------
# Equivalence of the stitched tile
# ---------------------------------------------------------------------------

# Scan is held off, and the scan outputs, which the RTL ties low, are left
# out of both sides
CI_TILE_HELD := scan_en=0 test_mode=0

ci-tile-equivalence: $(TILE_DIR)/reports/6_checks_func.txt
	$(call prove_equivalence,$(TILE),$(TILE_RTL),$(CI_TILE_NETLIST),$(TILE_DIR)/synth_stages,$(CI_DIR)/tile_equivalence,clk,$(CI_TILE_HELD),scan_out,)

# ---------------------------------------------------------------------------
# Early sign-off of the placed levels
# ---------------------------------------------------------------------------

# Release 1.0's engine and a grade's levels have configurations of their
# own names
CI_TILE_CONFIG := signoff/$(TILE)$(GRADE:%=_%).toml
CI_TOP_CONFIG  := signoff/$(TOP)$(GRADE:%=_%).toml

ci-tile-early: $(TILE_DIR)/6_scan_stitch.odb
	$(call ci_signoff,$(CI_TILE_CONFIG),--early $(TILE_DIR)/6_scan_stitch.def,$(CI_DIR)/tile_early)

ci-top-early: $(CI_TILE_VIEWS) $(TOP_DIR)/6_scan_stitch.odb
	$(call ci_signoff,$(CI_TOP_CONFIG),--early $(TOP_DIR)/6_scan_stitch.def,$(CI_DIR)/top_early)

# ---------------------------------------------------------------------------
# Floorplan and scan targets
# ---------------------------------------------------------------------------

ci-floorplan: ci-floorplan-tile ci-floorplan-tile-routed ci-floorplan-top

ci-floorplan-tile ci-floorplan-tile-routed: private export FLOORPLAN_LEVEL           := tile
ci-floorplan-tile ci-floorplan-tile-routed: private export FLOORPLAN_LEFS            := $(TECH_LEF) $(CELL_LEF)
ci-floorplan-tile ci-floorplan-tile-routed: private export FLOORPLAN_UTILIZATION     := $(CI_TILE_UTILIZATION)
ci-floorplan-tile ci-floorplan-tile-routed: private export FLOORPLAN_UTILIZATION_MAX := $(CI_TILE_UTILIZATION_MAX)
ci-floorplan-tile ci-floorplan-tile-routed: private export FLOORPLAN_SIGNAL_TOP      := $(CI_TILE_LAYER_TOP)
ci-floorplan-tile ci-floorplan-tile-routed: private export FLOORPLAN_SUPPLY_TOP      := $(CI_TILE_LAYER_TOP)
ci-floorplan-tile ci-floorplan-tile-routed: private export FLOORPLAN_FLOW_LAYERS     := $(TILE_SIGNAL_LAYERS) $(TILE_CLOCK_LAYERS)
ci-floorplan-tile ci-floorplan-tile-routed: private export FLOORPLAN_HALO_X          := 0
ci-floorplan-tile ci-floorplan-tile-routed: private export FLOORPLAN_HALO_Y          := 0
ci-floorplan-tile ci-floorplan-tile-routed: private export FLOORPLAN_CHAINS          := $(TILE_BANDS)
ci-floorplan-tile: private export FLOORPLAN_DEF        := $(TILE_DIR)/6_scan_stitch.def
ci-floorplan-tile-routed: private export FLOORPLAN_DEF := $(TILE_DIR)/final.def

# The engine has as many chains as scan ports, and takes the length of each
# chain through a tile from the tile's stitch report
ci-floorplan-top: private export FLOORPLAN_LEVEL           := top
ci-floorplan-top: private export FLOORPLAN_DEF             := $(TOP_DIR)/6_scan_stitch.def
ci-floorplan-top: private export FLOORPLAN_LEFS            := $(TECH_LEF) $(TOP_CELL_LEF)
ci-floorplan-top: private export FLOORPLAN_UTILIZATION     := $(CI_TOP_UTILIZATION)
ci-floorplan-top: private export FLOORPLAN_UTILIZATION_MAX := $(CI_TOP_UTILIZATION_MAX)
ci-floorplan-top: private export FLOORPLAN_SIGNAL_TOP      := $(CI_TOP_LAYER_TOP)
ci-floorplan-top: private export FLOORPLAN_SUPPLY_TOP      := $(CI_TOP_SUPPLY_TOP)
ci-floorplan-top: private export FLOORPLAN_FLOW_LAYERS     := $(TOP_SIGNAL_LAYERS) $(TOP_CLOCK_LAYERS)
ci-floorplan-top: private export FLOORPLAN_HALO_X          := $(TOP_HALO_X)
ci-floorplan-top: private export FLOORPLAN_HALO_Y          := $(TOP_HALO_Y)
ci-floorplan-top: private export FLOORPLAN_CHAINS          :=
ci-floorplan-top: private export FLOORPLAN_TILE_CHAINS     := $(TILE_DIR)/reports/6_scan_stitch.txt

ci-floorplan-tile ci-floorplan-tile-routed ci-floorplan-top: private export FLOORPLAN_CHANNEL_MAX := $(CI_CHANNEL_MAX)
ci-floorplan-tile ci-floorplan-tile-routed ci-floorplan-top: private export FLOORPLAN_CHAIN_BALANCE := $(CI_CHAIN_BALANCE)

# Runs the floorplan script on FLOORPLAN_DEF and prints its rule lines
define ci_floorplan
	@mkdir -p $(CI_DIR)
	@log=$(CI_DIR)/$@.log; \
	openroad -threads 1 -no_splash -no_init -exit scripts/check_floorplan.tcl > $$log 2>&1; \
	status=$$?; \
	grep -E '^(floorplan of|PASS|FAIL|FLOORPLAN| {8})' $$log; \
	grep -q '^FLOORPLAN' $$log || tail -20 $$log; \
	[ $$status -eq 0 ] || { echo "ci: see $$log"; exit 1; }
endef

ci-floorplan-tile: $(TILE_DIR)/6_scan_stitch.odb
	$(ci_floorplan)

ci-floorplan-tile-routed: $(TILE_DIR)/final.def
	$(ci_floorplan)

ci-floorplan-top: $(TOP_DIR)/6_scan_stitch.odb
	$(ci_floorplan)
