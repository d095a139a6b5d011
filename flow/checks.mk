# ---------------------------------------------------------------------------
# checks.mk
# The project's own checks and the full sign-off run
# ---------------------------------------------------------------------------

# The engine is the one after the irq ECO, with its patched RTL. CHECK_ENGINE
# = release checks release 1.0's engine instead. A speed grade or the
# spare-cell levels check their own engine, built from the patched RTL.
CHECK_ENGINE    ?= $(if $(GRADE),grade,eco)
CHECKS_DIR      := $(BUILD)/checks$(GRADE:%=_%)
CHECKS_THREADS  ?= 4

# ---------------------------------------------------------------------------
# Limits
# ---------------------------------------------------------------------------

# The specification's limits. Skew on clk is in ps: over every register of
# the tiles and the engine, inside one tile, between the tiles' clock pins
# and between the engine's mean and the tiles' mean. The SRAM clock pins
# are planned 40 ps ahead of the engine's registers.
CHECK_SKEW_TOTAL    := 100
CHECK_SKEW_TILE     := 45
CHECK_SKEW_PINS     := 20
CHECK_SKEW_ENGINE   := 35
CHECK_SRAM_ADVANCE  := 40
CHECK_HOLD_BUFFER   := 8
CHECK_SLVT          := 25
CHECK_PLANE_LIMIT   := 11
CHECK_PLANE_STATED  := 9
CHECK_TILES         := 8

# The interface's latency counts need every path between clk and aclk under
# this share of the clk period, in percent
CHECK_CROSSING_SHARE := 50

# The spare-cell plan's limits: clusters of each level, the largest distance
# in um from a register to the nearest spare of each type, and the largest
# distance in um of a cluster's cell from its centroid
CHECK_SPARE_TILE_CLUSTERS := 16
CHECK_SPARE_TOP_CLUSTERS  := 24
CHECK_SPARE_TILE_DISTANCE := 25
CHECK_SPARE_TOP_DISTANCE  := 50
CHECK_SPARE_SPREAD        := 5

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------

CHECK_SRAM          := fakeram_256x128
CHECK_SRAM_LIB      := $(LIB_DIR)/$(CHECK_SRAM).lib
CHECK_LEFS          := $(TECH_LEF) \
                       $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_TILE_NETLIST  := $(TILE_DIR)/final.v
CHECK_TILE_DEF      := $(TILE_DIR)/final.def
CHECK_TILE_CHAINS   := $(TILE_DIR)/reports/6_scan_stitch.txt

CHECK_ENGINE_DIR    := $(if $(filter eco,$(CHECK_ENGINE)),$(ECO_DIR),$(TOP_DIR))
CHECK_ENGINE_RTL    := $(if $(filter release,$(CHECK_ENGINE)),rtl,$(ECO_SRC)/rtl)
CHECK_TOP_NETLIST   := $(CHECK_ENGINE_DIR)/final.v
CHECK_TOP_DEF       := $(CHECK_ENGINE_DIR)/final.def
CHECK_TOP_SYNTH     := $(CHECK_ENGINE_DIR)/1_synth.v
CHECK_TOP_CHAINS    := $(strip $(if $(filter eco,$(CHECK_ENGINE)), \
                         $(ECO_DIR)/reports/12_irq_register.chains.txt, \
                         $(TOP_DIR)/reports/6_scan_stitch.txt))

# Parasitics of each level at a corner (ss or ff)
check_tile_spef     = $(TILE_DIR)/$(TILE)_$1.spef
check_top_spef      = $(CHECK_ENGINE_DIR)/$(TOP)_$1.spef

# Files of the engine that the checks read besides those that its flow's
# targets give: the netlist and the parasitics of each corner
TOP_SIGNOFF_FILES   := $(CHECK_TOP_NETLIST) $(call check_top_spef,ss) $(call check_top_spef,ff)

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

CHECKS := flat-ss flat-ff skew-ss skew-ff hold-buffers vt-mix plane-latency crossings \
          scan-shift reset-four-state floorplan-tile floorplan-top $(if $(GRADE),drop-in) \
          $(if $(TILE_SPARE_CELLS),spare-cells)

.PHONY: checks signoff $(CHECKS:%=check-%)

# $(call run_check,NAME,COMMAND) runs one check with its log in CHECKS_DIR,
# prints its result lines and fails where the check fails
define run_check
	@mkdir -p $(CHECKS_DIR)
	@$2 > $(CHECKS_DIR)/$1.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|tile:| {6})|[A-Z] (PASS|FAIL)$$' $(CHECKS_DIR)/$1.log; \
	[ $$status -eq 0 ] || { echo "check $1: exit $$status, see $(CHECKS_DIR)/$1.log"; exit 1; }
endef

# Flat timing and skew of the engine with every tile, one corner a session
flat_inputs = FLAT_CORNER=$1 FLAT_TILES=$(CHECK_TILES) \
  FLAT_LIBS='$(call corner_libs,$(if $(filter ss,$1),SS,FF)) $(CHECK_SRAM_LIB)' \
  FLAT_TILE_NETLIST=$(CHECK_TILE_NETLIST) FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
  FLAT_TILE_SPEF=$(call check_tile_spef,$1) FLAT_TOP_SPEF=$(call check_top_spef,$1) \
  FLAT_SDC=$(TOP_SDC)

check-flat-ss check-flat-ff: check-flat-%:
	$(call run_check,flat_$*,$(call flat_inputs,$*) \
	  sta -no_splash -threads $(CHECKS_THREADS) -exit scripts/flat_timing.tcl)

check-skew-ss check-skew-ff: check-skew-%:
	$(call run_check,skew_$*,$(call flat_inputs,$*) \
	  SKEW_TOTAL_LIMIT=$(CHECK_SKEW_TOTAL) SKEW_TILE_LIMIT=$(CHECK_SKEW_TILE) \
	  SKEW_PIN_LIMIT=$(CHECK_SKEW_PINS) SKEW_ENGINE_LIMIT=$(CHECK_SKEW_ENGINE) \
	  SKEW_SRAM=$(CHECK_SRAM) SKEW_SRAM_PLAN=$(CHECK_SRAM_ADVANCE) \
	  sta -no_splash -threads $(CHECKS_THREADS) -exit scripts/clock_skew.tcl)

# Hold buffers and threshold flavours, from the routed DEFs
check-hold-buffers:
	$(call run_check,hold_buffers,HOLD_BUFFER_LIMIT=$(CHECK_HOLD_BUFFER) \
	  HOLD_BUFFER_DEF=$(CHECK_TILE_DEF) HOLD_BUFFER_LEFS='$(CHECK_LEFS)' \
	  openroad -threads 1 -no_splash -no_init -exit scripts/hold_buffers.tcl)

check-vt-mix:
	$(call run_check,vt_mix,python3 scripts/vt_mix.py --limit $(CHECK_SLVT) --block $(TILE) \
	  --lef $(CHECK_LEFS) $(PLATFORM_DIR)/lef/$(CHECK_SRAM).lef $(TOP_TILE_LEF) \
	  -- tile=$(CHECK_TILE_DEF) top=$(CHECK_TOP_DEF))

# Plane latency, counted on the engine's synthesized netlist
check-plane-latency:
	$(call run_check,plane_latency,PLANE_LIMIT=$(CHECK_PLANE_LIMIT) \
	  PLANE_STATED=$(CHECK_PLANE_STATED) PLANE_TILES=$(CHECK_TILES) \
	  PLANE_SRAM=$(CHECK_SRAM) PLANE_WEIGHT_SRAMS='u_weight_sram*' \
	  PLANE_LIBS='$(SLOW_LIBS) $(CHECK_SRAM_LIB)' \
	  PLANE_TILE_NETLIST=$(CHECK_TILE_NETLIST) PLANE_TOP_NETLIST=$(CHECK_TOP_SYNTH) \
	  sta -no_splash -threads $(CHECKS_THREADS) -exit scripts/plane_latency.tcl)

# Paths between clk and aclk, on the engine with the tile's SS model
check-crossings:
	$(call run_check,crossings,CROSSING_SHARE=$(CHECK_CROSSING_SHARE) \
	  CROSSING_LIBS='$(TOP_SLOW_LIBS)' \
	  CROSSING_NETLIST=$(CHECK_TOP_NETLIST) CROSSING_SPEF=$(call check_top_spef,ss) \
	  CROSSING_SDC=$(TOP_SDC) \
	  sta -no_splash -threads $(CHECKS_THREADS) -exit scripts/crossing_paths.tcl)

# Scan shift through every chain of the tile and of the engine
check-scan-shift:
	$(call run_check,scan_shift,SCAN_SHIFT_BUILD=$(CHECKS_DIR)/scan_shift \
	  SCAN_THREADS=$(CHECKS_THREADS) \
	  SCAN_TILE_NETLIST=$(CHECK_TILE_NETLIST) SCAN_TILE_CHAINS=$(CHECK_TILE_CHAINS) \
	  SCAN_TOP_NETLIST=$(CHECK_TOP_NETLIST) SCAN_TOP_CHAINS=$(CHECK_TOP_CHAINS) \
	  tools/scan_shift.sh tile top)

# Buffers, hold buffers, latches and lengths of the engine's scan hops, a
# report beside the checks
.PHONY: scan-hops
scan-hops:
	@mkdir -p $(CHECKS_DIR)
	HOPS_DEF=$(CHECK_TOP_DEF) HOPS_LEFS='$(TECH_LEF) $(TOP_CELL_LEF)' \
	openroad -threads 1 -no_splash -no_init -exit scripts/scan_hops.tcl \
	  > $(CHECKS_DIR)/scan_hops.log 2>&1 || { tail -20 $(CHECKS_DIR)/scan_hops.log; exit 1; }
	@sed -n '/^chain/,$$p' $(CHECKS_DIR)/scan_hops.log

# Four-state simulation of the RTL: no control output unknown after both
# resets at their minimum length
check-reset-four-state:
	$(call run_check,reset_four_state,RESET_CHECK_BUILD=$(CHECKS_DIR)/reset_check \
	  RESET_CHECK_RTL=$(abspath $(CHECK_ENGINE_RTL)) tools/reset_check.sh)

# Utilization, pins, channels, layers, keep-outs and chains of the routed
# levels, with the settings of the landing's floorplan check. The routed
# DEFs are taken as they stand, never rebuilt from here.
check-floorplan-tile:
	@$(MAKE) --no-print-directory -o $(TILE_DIR)/final.def ci-floorplan-tile-routed \
	  CI_DIR=$(CHECKS_DIR)

check-floorplan-top:
	@$(MAKE) --no-print-directory -o $(TOP_DIR)/6_scan_stitch.odb ci-floorplan-top \
	  CI_DIR=$(CHECKS_DIR) FLOORPLAN_DEF=$(CHECK_TOP_DEF)

# A grade's LEF abstracts, port order and the engine's feed points against
# release 1.0's tile and engine, whose outline, pins, pin order and grid
# release 1.1's ECO kept
DROP_IN_TILE        := $(BUILD)/$(TILE)
DROP_IN_TOP         := $(BUILD)/$(TOP)
DROP_IN_SOURCES     := $(BUILD)/$(TOP)/reports/power_sources.toml

check-drop-in: $(TILE_DIR)/$(TILE).lef $(TOP_DIR)/$(TOP).lef
	$(call run_check,drop_in,python3 scripts/drop_in.py \
	  --lef tile $(DROP_IN_TILE)/$(TILE).lef $(TILE_DIR)/$(TILE).lef \
	  --lef engine $(DROP_IN_TOP)/$(TOP).lef $(TOP_DIR)/$(TOP).lef \
	  --netlist tile $(DROP_IN_TILE)/final.v $(TILE_DIR)/final.v \
	  --netlist engine $(DROP_IN_TOP)/final.v $(TOP_DIR)/final.v \
	  --sources $(DROP_IN_SOURCES) $(TOP_DIR)/reports/power_sources.toml)

# Spare-cell clusters of the routed tile and engine against the plan, each
# with its spare-cell map beside its layout
spare_inputs = SPARE_CELLS='$($1_SPARE_CELLS)' SPARE_TIE_HIGH=$(SPARE_TIE_HIGH) \
  SPARE_TIE_LOW=$(SPARE_TIE_LOW) SPARE_CLUSTERS=$(CHECK_SPARE_$1_CLUSTERS) \
  SPARE_DISTANCE=$(CHECK_SPARE_$1_DISTANCE) SPARE_SPREAD=$(CHECK_SPARE_SPREAD)

check-spare-cells:
	$(call run_check,spare_cells_tile,$(call spare_inputs,TILE) \
	  SPARE_DEF=$(TILE_DIR)/final.def SPARE_LEFS='$(CHECK_LEFS)' \
	  SPARE_MAP=$(TILE_DIR)/$(TILE)_spare_map.csv \
	  openroad -threads 1 -no_splash -no_init -exit scripts/spare_cells.tcl)
	$(call run_check,spare_cells_top,$(call spare_inputs,TOP) \
	  SPARE_DEF=$(CHECK_ENGINE_DIR)/final.def \
	  SPARE_LEFS='$(CHECK_LEFS) $(PLATFORM_DIR)/lef/$(CHECK_SRAM).lef $(TOP_TILE_LEF)' \
	  SPARE_MAP=$(CHECK_ENGINE_DIR)/$(TOP)_spare_map.csv \
	  openroad -threads 1 -no_splash -no_init -exit scripts/spare_cells.tcl)

# Every check runs, and the target fails at the end where one failed
checks:
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/summary.txt
	@for check in $(CHECKS); do \
	  echo "=== check: $$check"; \
	  start=$$SECONDS; \
	  if $(MAKE) --no-print-directory check-$$check; then \
	    result=PASS; \
	  else \
	    result=FAIL; \
	  fi; \
	  printf '%-16s %s %6d s\n' $$check $$result $$((SECONDS - start)) >> $(CHECKS_DIR)/summary.txt; \
	done; \
	echo "=== checks: summary"; \
	cat $(CHECKS_DIR)/summary.txt; \
	if grep -q ' FAIL ' $(CHECKS_DIR)/summary.txt; then echo "CHECKS FAIL"; exit 1; fi; \
	echo "CHECKS PASS"

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# The tile, then the engine, then the checks of one part. Without GRADE the
# part is release 1.1's tile and its engine after the irq ECO, and the build
# makes the tile, release 1.0's engine, which is the ECO's start, and the
# ECO. Each sign-off runs whatever the one before gave, and the part is
# signed off only where both give SIGNOFF PASS and every check passes.
# SIGNOFF_FLAGS passes options such as --release or --record to both runs.
# The sign-off runs stay on lines of their own, away from the line that
# calls make, so that make -n does not start them.
SIGNOFF_FLAGS   ?=
SIGNOFF_CONFIGS := $(strip $(if $(GRADE),$(TILE)_$(GRADE) $(TOP)_$(GRADE), \
                     $(TILE) $(if $(filter release,$(CHECK_ENGINE)),$(TOP),$(ECO))))
SIGNOFF_BUILD   := tile top $(if $(filter release,$(CHECK_ENGINE)),,eco-src) \
                   $(if $(GRADE),top-views,$(if $(filter release,$(CHECK_ENGINE)),,eco-gds $(ECO_DIR)/$(TOP).lef))

# The levels of the current products, which make signoff builds and signs
# off: the 1.1 GHz grade and the spare-cell levels at 1.0 GHz
SIGNOFF_GRADES  := 1100 spare

# Release 1.0's tile and engine are built first, from the current sources,
# because the others take their pins from them and the drop-in check
# compares with their views. The two parts then go on side by side, each
# with its log in its checks folder: their builds one at a time, and one
# sign-off run at a time over both parts, because a run of the engine takes
# up to 36 GB. The checks run beside the other part's sign-off runs.
SIGNOFF_BASE    := tile top eco-src $(TOP_ABSTRACT)
SIGNOFF_PARTS   := $(SIGNOFF_GRADES:%=$(CHECKS_DIR)_%)
SIGNOFF_LOCK    := $(BUILD)/signoff.lock
BUILD_LOCK      := $(BUILD)/build.lock

ifeq ($(GRADE),)
signoff:
	@status=0; \
	$(MAKE) --no-print-directory $(SIGNOFF_BASE) || status=1; \
	mkdir -p $(SIGNOFF_PARTS); \
	pids=; \
	for grade in $(SIGNOFF_GRADES); do \
	  dir=$(CHECKS_DIR)_$$grade; \
	  echo "=== signoff: part $$grade, log in $$dir/signoff.log"; \
	  $(MAKE) --no-print-directory GRADE=$$grade signoff-levels > $$dir/signoff.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	echo "=== signoff: every level"; \
	cat $(SIGNOFF_PARTS:%=%/signoff_summary.txt); \
	for dir in $(SIGNOFF_PARTS); do \
	  if [ -f $$dir/summary.txt ] && ! grep -q ' FAIL ' $$dir/summary.txt; then \
	    result=PASS; \
	  else \
	    result=FAIL; \
	  fi; \
	  printf '%-16s %s\n' $$(basename $$dir) "CHECKS $$result"; \
	done; \
	[ $$status -eq 0 ] || { echo "DESIGN NOT SIGNED OFF"; exit 1; }; \
	echo "DESIGN SIGNED OFF"
else
signoff: signoff-levels
endif

.PHONY: signoff-levels signoff-build
signoff-build:
	@mkdir -p $(BUILD)
	flock $(BUILD_LOCK) $(MAKE) --no-print-directory $(SIGNOFF_BUILD) $(TOP_SIGNOFF_FILES)

signoff-levels: signoff-build
	@mkdir -p $(CHECKS_DIR)
	@rm -f $(CHECKS_DIR)/signoff_summary.txt $(CHECKS_DIR)/summary.txt
	@for level in $(SIGNOFF_CONFIGS); do \
	  echo "=== signoff: $$level"; \
	  flock $(SIGNOFF_LOCK) \
	  signoff run signoff/$$level.toml $(SIGNOFF_FLAGS) -j $(CHECKS_THREADS) 2>&1 | tee $(CHECKS_DIR)/signoff_$$level.log; \
	  verdict=$$(grep '^SIGNOFF ' $(CHECKS_DIR)/signoff_$$level.log | tail -n 1); \
	  printf '%-16s %s\n' $$level "$${verdict:-no verdict}" >> $(CHECKS_DIR)/signoff_summary.txt; \
	done
	-@$(MAKE) --no-print-directory checks
	@echo "=== signoff: summary"; \
	cat $(CHECKS_DIR)/signoff_summary.txt; \
	if [ -f $(CHECKS_DIR)/summary.txt ] && ! grep -q ' FAIL ' $(CHECKS_DIR)/summary.txt; then \
	  checks=PASS; \
	else \
	  checks=FAIL; \
	fi; \
	printf '%-16s %s\n' checks $$checks; \
	if [ $$checks = FAIL ] || grep -vq ' SIGNOFF PASS ' $(CHECKS_DIR)/signoff_summary.txt; then \
	  echo "DESIGN NOT SIGNED OFF"; \
	  exit 1; \
	fi; \
	echo "DESIGN SIGNED OFF"
