# Sign-off and the project's layout checks

LAYOUT_DATABASE ?= $(OUT_DIR)/6_final.odb
LAYOUT_GDS ?= $(OUT_DIR)/6_final.gds
GRID_DATABASE ?= $(OUT_DIR)/2_floorplan.odb
CHAIN_FILE ?= $(OUT_DIR)/scan_chains.json
CHECK_DIR := build/checks
CLOCK_MODES := func shift capture
LAYOUT_CHECKS := tests/layout_checks
EXPECT_FAILURE := $(LAYOUT_CHECKS)/expect_failure.sh

# LEF views for a DEF read by KLayout
PLATFORM_LEF_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
GRID_LEFS := $(PLATFORM_LEF_DIR)/sg13g2_tech.lef $(PLATFORM_LEF_DIR)/sg13g2_stdcell.lef \
  $(PLATFORM_LEF_DIR)/sg13g2_io.lef $(PLATFORM_LEF_DIR)/bondpad_70x70.lef \
  $(SRAM_LEF_DIR)/RM_IHPSG13_1P_1024x32_c2_bm_bist.lef $(SRAM_LEF_DIR)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
GRID_MAP := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

.PHONY: signoff signoff-flow signoff-run clock-report chain-balance tm2-spacing tm2-spacing-grid \
  shift-ir signal-layers clock-detours clock-detours-guides spare-coverage layout-checks-bad

# Clock tree in every mode
clock-report:
	@status=0; \
	for mode in $(CLOCK_MODES); do \
	  echo "clock-report: $$mode on $(LAYOUT_DATABASE)"; \
	  DB=$(LAYOUT_DATABASE) MODE=$$mode SCRATCH=$(CHECK_DIR) \
	    $(OPENROAD) $(LAYOUT_CHECKS)/clock_report.tcl || status=1; \
	done; \
	exit $$status

# Scan chain balance
chain-balance:
	DB=$(LAYOUT_DATABASE) CHECK=chains CHAINS=$(CHAIN_FILE) $(OPENROAD) $(LAYOUT_CHECKS)/clock_report.tcl

# TopMetal2 wide-line spacing on the final GDS
tm2-spacing:
	$(KLAYOUT_PYTHON) $(LAYOUT_CHECKS)/tm2_spacing.py --gds $(LAYOUT_GDS) --top $(DESIGN)

# TopMetal2 wide-line spacing on a grid database
tm2-spacing-grid:
	DB=$(GRID_DATABASE) DEF=$(CHECK_DIR)/grid.def $(OPENROAD) $(LAYOUT_CHECKS)/grid_def.tcl
	$(KLAYOUT_PYTHON) $(LAYOUT_CHECKS)/tm2_spacing.py --def $(CHECK_DIR)/grid.def --map $(GRID_MAP) \
	  $(foreach lef,$(GRID_LEFS),--lef $(lef))

# Signal layers of the routed chip
# Wires and vias of signal nets stay on Metal1 to Metal5, and a port's pin
# lies higher only on its bond pad.
signal-layers:
	$(PYTHON) $(LAYOUT_CHECKS)/signal_layers.py $(LAYOUT_DATABASE)

# Spare cells and their reach
# Every logic cell has a spare NAND2, NOR2, INV and diode within 200 um and
# a spare flop within 400 um.
SPARE_COVERAGE := $(LAYOUT_CHECKS)/spare_coverage.py
SPARE_BAD_CLUSTER ?= 20

spare-coverage:
	$(PYTHON) $(SPARE_COVERAGE) $(LAYOUT_DATABASE)

# Static IR drop in shift
# The shift half of make workload-ir, on its own.
shift-ir:
	DB=$(LAYOUT_DATABASE) WORKLOAD=shift SCRATCH=$(CHECK_DIR)/shift_ir $(OPENROAD) $(LAYOUT_CHECKS)/workload_ir.tcl

# Clock nets routed the long way round
clock-detours:
	$(PYTHON) $(LAYOUT_CHECKS)/clock_detours.py $(LAYOUT_DATABASE)

# Clock nets that global routing sent the long way round
GUIDE_DATABASE ?= $(OUT_DIR)/5_route_global.odb
clock-detours-guides:
	DB=$(GUIDE_DATABASE) SCRATCH=$(CHECK_DIR) $(OPENROAD) $(LAYOUT_CHECKS)/clock_detours_guides.tcl

# Checksum of every stage's database
# A rebuild repeats a run exactly up to the first stage whose checksum
# differs, which the run record gives. A GDS is hashed with its dates
# blanked.
STAGE_FILES := 1_synth.v 2_floorplan.odb 3_place.odb 5_cts.odb 5_route_global.odb 6_route.odb 6_eco.odb \
  6_final.odb 6_final.gds

.PHONY: checksums
checksums:
	@mkdir -p $(CHECK_DIR)
	@cd build && $(PYTHON) $(CURDIR)/flow/lib/checksums.py $(addprefix $(DESIGN)/,$(STAGE_FILES)) \
	  >checks/checksums.txt; \
	  status=$$?; cat checks/checksums.txt; exit $$status

# Bad inputs of the layout checks
# Each check must reject its bad input with the named failure. The TopMetal2
# check must also pass the same lines at exactly 5 um.
layout-checks-bad:
	@status=0; \
	$(EXPECT_FAILURE) clock-skew-bad $(CHECK_DIR)/bad/clock_skew.log "FAIL skew" \
	  env DB=$(LAYOUT_DATABASE) MODE=func SKEW_LIMIT=0.01 SCRATCH=$(CHECK_DIR)/bad \
	  $(OPENROAD) $(LAYOUT_CHECKS)/clock_report.tcl || status=1; \
	$(EXPECT_FAILURE) clock-insertion-bad $(CHECK_DIR)/bad/clock_insertion.log "FAIL insertion g3 slow" \
	  env DB=$(LAYOUT_DATABASE) MODE=shift SDC=tests/cases/shift_clock_pad_slow.sdc SCRATCH=$(CHECK_DIR)/bad \
	  $(OPENROAD) $(LAYOUT_CHECKS)/clock_report.tcl || status=1; \
	$(EXPECT_FAILURE) clock-slew-bad $(CHECK_DIR)/bad/clock_slew.log "FAIL clock slew" \
	  env DB=$(LAYOUT_DATABASE) MODE=func SDC=tests/cases/func_clock_slew_tight.sdc SCRATCH=$(CHECK_DIR)/bad \
	  $(OPENROAD) $(LAYOUT_CHECKS)/clock_report.tcl || status=1; \
	$(EXPECT_FAILURE) chain-balance-bad $(CHECK_DIR)/bad/chain_balance.log "FAIL chain balance" \
	  env DB=$(LAYOUT_DATABASE) CHECK=chains CHAINS=$(CHAIN_FILE) BALANCE_LIMIT_PCT=0.1 \
	  $(OPENROAD) $(LAYOUT_CHECKS)/clock_report.tcl || status=1; \
	$(KLAYOUT_PYTHON) $(LAYOUT_CHECKS)/tm2_spacing.py --write-case $(CHECK_DIR)/bad/tm2_gap_3um.gds --gap 3 || status=1; \
	$(EXPECT_FAILURE) tm2-spacing-bad $(CHECK_DIR)/bad/tm2_spacing.log "FAIL tm2_spacing" \
	  $(KLAYOUT_PYTHON) $(LAYOUT_CHECKS)/tm2_spacing.py --gds $(CHECK_DIR)/bad/tm2_gap_3um.gds || status=1; \
	$(KLAYOUT_PYTHON) $(LAYOUT_CHECKS)/tm2_spacing.py --write-case $(CHECK_DIR)/bad/tm2_gap_5um.gds --gap 5 || status=1; \
	$(KLAYOUT_PYTHON) $(LAYOUT_CHECKS)/tm2_spacing.py --gds $(CHECK_DIR)/bad/tm2_gap_5um.gds || status=1; \
	$(EXPECT_FAILURE) signal-layers-bad $(CHECK_DIR)/bad/signal_layers.log "FAIL signal wire layers" \
	  $(PYTHON) $(LAYOUT_CHECKS)/signal_layers.py $(LAYOUT_DATABASE) --top-layer Metal4 || status=1; \
	$(EXPECT_FAILURE) clock-detours-bad $(CHECK_DIR)/bad/clock_detours.log "FAIL clock net detours" \
	  $(PYTHON) $(LAYOUT_CHECKS)/clock_detours.py $(LAYOUT_DATABASE) --ratio 1.0 --margin 0 || status=1; \
	$(EXPECT_FAILURE) spare-coverage-bad $(CHECK_DIR)/bad/spare_coverage.log "FAIL spare" \
	  $(PYTHON) $(SPARE_COVERAGE) $(LAYOUT_DATABASE) --drop-cluster $(SPARE_BAD_CLUSTER) || status=1; \
	$(EXPECT_FAILURE) clock-detours-guides-bad $(CHECK_DIR)/bad/clock_detours_guides.log "FAIL clock net detours" \
	  env DB=$(GUIDE_DATABASE) SCRATCH=$(CHECK_DIR)/bad DETOUR_RATIO=1.0 DETOUR_MARGIN=0 \
	  $(OPENROAD) $(LAYOUT_CHECKS)/clock_detours_guides.tcl || status=1; \
	$(EXPECT_FAILURE) shift-ir-bad $(CHECK_DIR)/bad/shift_ir.log "FAIL VDD drop" \
	  env DB=$(LAYOUT_DATABASE) WORKLOAD=shift SCALE=4 SCALES=1.0 SCRATCH=$(CHECK_DIR)/bad/shift_ir \
	  $(OPENROAD) $(LAYOUT_CHECKS)/workload_ir.tcl || status=1; \
	$(MAKE) --no-print-directory workload-ir-bad || status=1; \
	$(EXPECT_FAILURE) row-fill-bad $(CHECK_DIR)/bad/row_fill.log "FAIL row fill" \
	  env ROW_FILL_CHECK=$(LAYOUT_DATABASE) ROW_FILL_CASE=gap SCRATCH=$(CHECK_DIR)/bad \
	  $(OPENROAD) flow/lib/finish.tcl || status=1; \
	exit $$status

# Full sign-off
# The flow is rebuilt to the hand-off views first. Every later step runs
# even when an earlier one fails, so that one run lists all the work left.
SIGNOFF_STEPS := signoff-flow signoff-run scan-sim reset-sim clock-report tm2-spacing workload-ir chain-balance \
  signal-layers clock-detours spare-coverage test-mode-inhibit test-mode-inhibit-bad release-sources release-sources-bad \
  checksums
SIGNOFF_LOG_DIR := $(CHECK_DIR)/signoff

signoff-flow: cts views

# The command exits 0 on an open or partial verdict, so its last line is read.
# SIGNOFF_ARGS=--record renews runs/signoff.csv, the figures that the
# record check compares later runs with.
SIGNOFF_ARGS ?=
signoff-run:
	@mkdir -p $(SIGNOFF_LOG_DIR)
	signoff run signoff/$(DESIGN).toml --out build/signoff/full $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOG_DIR)/signoff-verdict.txt
	@tail -n 1 $(SIGNOFF_LOG_DIR)/signoff-verdict.txt | grep -q '^SIGNOFF PASS'

signoff:
	@mkdir -p $(SIGNOFF_LOG_DIR); \
	rm -f $(SIGNOFF_LOG_DIR)/summary.txt; \
	status=0; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "signoff: running $$step, log $(SIGNOFF_LOG_DIR)/$$step.log"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step >$(SIGNOFF_LOG_DIR)/$$step.log 2>&1; then \
	    result=PASS; \
	  else \
	    result=FAIL; \
	    status=1; \
	  fi; \
	  printf '%-16s %-6s %8s s  %s\n' $$step $$result $$(( $$(date +%s) - start )) \
	    $(SIGNOFF_LOG_DIR)/$$step.log >>$(SIGNOFF_LOG_DIR)/summary.txt; \
	  echo "signoff: $$step $$result"; \
	done; \
	echo; \
	printf '%-16s %-6s %10s  %s\n' step result time log; \
	cat $(SIGNOFF_LOG_DIR)/summary.txt; \
	if [ -f $(SIGNOFF_LOG_DIR)/signoff-verdict.txt ]; then \
	  echo "signoff command: $$(tail -n 1 $(SIGNOFF_LOG_DIR)/signoff-verdict.txt)"; \
	fi; \
	exit $$status
