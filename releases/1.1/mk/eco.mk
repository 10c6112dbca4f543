# Release 1.1 ECO

ECO_SRC_DIR := build/eco/src
ECO_PATCH := eco/release_1_1.patch
ECO_OUT_DIR := build/$(DESIGN)_eco
ECO_LOG_DIR := $(ECO_OUT_DIR)/logs
ECO_RTL_FILES = $(addprefix $(ECO_SRC_DIR)/,$(shell $(PYTHON) flow/lib/rtl_files.py))

.PHONY: eco-sources eco-synth

# Patched copy of the sources
# Release 1.0's RTL and bench stay as they are; the patch is applied to a
# fresh copy every time, so a failed patch never leaves a half-patched tree.
eco-sources:
	@rm -rf $(ECO_SRC_DIR) && mkdir -p $(ECO_SRC_DIR)
	@cp -r rtl tb $(ECO_SRC_DIR)/
	@patch --quiet --batch --forward -p1 -d $(ECO_SRC_DIR) <$(ECO_PATCH) || \
	  { echo "eco-sources: $(ECO_PATCH) does not apply"; exit 1; }
	@echo "eco-sources: $(ECO_PATCH) applied in $(ECO_SRC_DIR)"

# Synthesized netlist of the patched RTL
eco-synth: eco-sources
	@$(STAMP) eco-synth --stamp $(ECO_OUT_DIR)/.synth.stamp --log $(ECO_LOG_DIR)/1_synth.log \
	  --inputs $(ECO_RTL_FILES) $(SETUP) flow/lib/synth.tcl flow/lib/synth_report.py \
	  --outputs $(ECO_OUT_DIR)/1_synth.v $(ECO_OUT_DIR)/synth_stat.txt \
	  --variables ABC_STYLE \
	  --command "OUT_DIR=$(ECO_OUT_DIR) RTL_FILES='$(ECO_RTL_FILES)' yosys -c flow/lib/synth.tcl"

.PHONY: eco-plan eco-layout eco-finish eco-flow

ECO_BASE := $(OUT_DIR)/6_final.odb
ECO_SCRIPTS := flow/lib/release_eco_run.tcl flow/lib/release_eco.tcl flow/lib/release_eco_route.py flow/lib/eco_maze.py flow/lib/eco_wires.py \
  flow/lib/release_eco_antenna.tcl flow/lib/release_eco_limits.tcl flow/lib/eco_common.tcl \
  flow/lib/eco_extract.tcl flow/lib/eco_report.tcl

# Plan of the edits
# Reads release 1.0's final database and the patched netlist, and writes
# the edits as a Tcl script with a summary of what they add and remove.
# The standard cells' Liberty gives the cell functions that the plan
# simulates to find the patched cones' nets that release 1.0 already has.
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
eco-plan: eco-synth finish
	@$(STAMP) eco-plan --stamp $(ECO_OUT_DIR)/.plan.stamp --log $(ECO_LOG_DIR)/6_eco_plan.log \
	  --inputs $(ECO_BASE) $(ECO_OUT_DIR)/1_synth_flat.json flow/lib/release_eco_plan.py flow/lib/eco_wires.py $(ECO_LIBERTY) \
	  --outputs $(ECO_OUT_DIR)/eco_edits.tcl $(ECO_OUT_DIR)/reports/eco_plan.json \
	  --command "mkdir -p $(ECO_OUT_DIR)/reports && openroad -python -exit flow/lib/release_eco_plan.py \
	    --base $(ECO_BASE) --netlist $(ECO_OUT_DIR)/1_synth_flat.json --liberty $(ECO_LIBERTY) \
	    --edits $(ECO_OUT_DIR)/eco_edits.tcl --summary $(ECO_OUT_DIR)/reports/eco_plan.json"

# Edit, place and route on release 1.0's final database
eco-layout: eco-plan
	@$(STAMP) eco-layout --stamp $(ECO_OUT_DIR)/.layout.stamp --log $(ECO_LOG_DIR)/6_eco.log \
	  --inputs $(ECO_BASE) $(ECO_OUT_DIR)/eco_edits.tcl $(ECO_SCRIPTS) $(CONSTRAINTS) \
	    constraints/shift.sdc constraints/capture.sdc $(SETUP) $(RC) \
	  --outputs $(ECO_OUT_DIR)/6_eco.odb $(ECO_OUT_DIR)/reports/release_eco.txt \
	  --command "OUT_DIR=$(ECO_OUT_DIR) ECO_BASE=$(ECO_BASE) ECO_EDITS=$(ECO_OUT_DIR)/eco_edits.tcl \
	    $(OPENROAD) flow/lib/release_eco_run.tcl"

# Fill, seal ring and GDS as the finish stage makes them
eco-finish: eco-layout
	@$(STAMP) eco-finish --stamp $(ECO_OUT_DIR)/.finish.stamp --log $(ECO_LOG_DIR)/6_finish.log \
	  --inputs $(ECO_OUT_DIR)/6_eco.odb $(SETUP) flow/lib/finish.tcl flow/lib/finish.py \
	  --outputs $(ECO_OUT_DIR)/6_final.odb $(ECO_OUT_DIR)/6_final.def $(ECO_OUT_DIR)/6_final.gds \
	    $(ECO_OUT_DIR)/reports/routed.png \
	  --command "OUT_DIR=$(ECO_OUT_DIR) $(OPENROAD) flow/lib/finish.tcl && \
	    $(KLAYOUT_PYTHON) flow/lib/finish.py --out-dir $(ECO_OUT_DIR) --setup $(DESIGN_DIR)/setup.tcl"

eco-flow: eco-finish

# ECO log and its sign-off settings
# The frozen table and the ECO's counted goals come from the log of this
# build's ECO, because the dead gates that it removes are named by release
# 1.0's own build.
ECO_FROZEN := $(ECO_OUT_DIR)/frozen.toml

.PHONY: eco-log

eco-log: eco-finish
	@$(STAMP) eco-log --stamp $(ECO_OUT_DIR)/.log.stamp --log $(ECO_LOG_DIR)/7_eco_log.log \
	  --inputs $(ECO_BASE) $(ECO_OUT_DIR)/6_final.odb $(ECO_OUT_DIR)/reports/eco_plan.json \
	    flow/lib/release_eco_log.py flow/lib/eco_wires.py \
	  --outputs $(ECO_OUT_DIR)/reports/release_eco_log.txt $(ECO_OUT_DIR)/frozen.toml \
	  --command "openroad -python -exit flow/lib/release_eco_log.py --base $(ECO_BASE) \
	    --eco $(ECO_OUT_DIR)/6_final.odb --plan $(ECO_OUT_DIR)/reports/eco_plan.json \
	    --log $(ECO_OUT_DIR)/reports/release_eco_log.txt --frozen $(ECO_OUT_DIR)/frozen.toml"

eco-flow: eco-log

# Sign-off of the ECO
ECO_LAYOUT := $(ECO_OUT_DIR)/6_final.odb
ECO_SIGNOFF_DIR := build/signoff/eco

.PHONY: eco-signoff-run eco-checks eco-checks-bad signoff-ci-eco

eco-signoff-run:
	@mkdir -p $(SIGNOFF_LOG_DIR)
	signoff run signoff/$(DESIGN)_eco.toml --out $(ECO_SIGNOFF_DIR) $(SIGNOFF_ARGS) 2>&1 | \
	  tee $(SIGNOFF_LOG_DIR)/eco-signoff-verdict.txt
	@tail -n 1 $(SIGNOFF_LOG_DIR)/eco-signoff-verdict.txt | grep -q '^SIGNOFF PASS'

# Own checks of the ECO database
eco-checks:
	@status=0; \
	for step in test-mode-inhibit clock-report chain-balance signal-layers clock-detours; do \
	  echo "eco-checks: $$step"; \
	  $(MAKE) --no-print-directory $$step LAYOUT_DATABASE=$(ECO_LAYOUT) CHECK_DIR=build/checks/eco || status=1; \
	done; \
	echo "eco-checks: tm2-spacing"; \
	$(MAKE) --no-print-directory tm2-spacing LAYOUT_GDS=$(ECO_OUT_DIR)/6_final.gds || status=1; \
	echo "eco-checks: scan-sim, macros watched whenever test_mode is high"; \
	$(MAKE) --no-print-directory scan-sim DB=$(ECO_LAYOUT) SCAN_WATCH=test_mode || status=1; \
	exit $$status

# The plan must refuse a patched netlist that changes a register input
# with test_mode low, and the patched bench's test-mode run must fail on
# release 1.0's synthesized netlist and on its RTL, where a capture edge
# still writes the memories. The RTL run is the sign-off command's bench
# on a design file that names release 1.0's RTL beside the patched bench.
ECO_RTL_1_0_DIR := build/checks/eco/bad/rtl_1_0
eco-checks-bad: eco-sources
	@status=0; \
	mkdir -p build/checks/eco/bad; \
	$(PYTHON) tests/eco_plan/swap_register_input.py $(ECO_OUT_DIR)/1_synth_flat.json \
	  build/checks/eco/bad/1_synth_swapped.json || status=1; \
	$(EXPECT_FAILURE) eco-plan-swapped build/checks/eco/bad/eco_plan_swapped.log \
	  "eco_plan: the patch changes these register inputs with test_mode low" \
	  openroad -python -exit flow/lib/release_eco_plan.py --base $(ECO_BASE) \
	    --netlist build/checks/eco/bad/1_synth_swapped.json --liberty $(ECO_LIBERTY) \
	    --edits build/checks/eco/bad/eco_edits_swapped.tcl --summary build/checks/eco/bad/eco_plan_swapped.json \
	  || status=1; \
	$(MAKE) --no-print-directory test-mode-inhibit-bad LAYOUT_DATABASE=$(ECO_LAYOUT) CHECK_DIR=build/checks/eco || status=1; \
	$(EXPECT_FAILURE) eco-bench-release-1-0 build/checks/eco/bad/bench_release_1_0.log "gate-bench: run test=shift FAIL" \
	  $(PYTHON) tests/gate_bench/run_gate_bench.py $(OUT_DIR)/1_synth.v +test=shift --work build/gate_bench/release_1_0 \
	  || status=1; \
	mkdir -p $(ECO_RTL_1_0_DIR); \
	$(PYTHON) -c "import json; d = json.load(open('eco/design.json')); \
	  d['files'] = [f.replace('$(ECO_SRC_DIR)/rtl/', 'rtl/') for f in d['files']]; \
	  json.dump(d, open('$(ECO_RTL_1_0_DIR)/design.json', 'w'), indent=2)" || status=1; \
	sed 's|^design = .*|design = "$(ECO_RTL_1_0_DIR)/design.json"|' signoff/$(DESIGN)_eco.toml \
	  >$(ECO_RTL_1_0_DIR)/release_1_0_rtl.toml || status=1; \
	$(EXPECT_FAILURE) eco-bench-rtl-1-0 build/checks/eco/bad/bench_rtl_1_0.log "FAIL  bench" \
	  signoff run $(ECO_RTL_1_0_DIR)/release_1_0_rtl.toml --only bench --out build/signoff/eco_rtl_1_0 \
	  || status=1; \
	exit $$status

# Function checks of the patched sources, as CI runs them for release 1.0
# Without an ECO database the frozen settings are a placeholder, which
# none of these checks reads.
signoff-ci-eco: eco-sources
	@mkdir -p $(ECO_OUT_DIR)
	@test -f $(ECO_FROZEN) || echo "# No ECO database in this build; make eco-log writes this file" >$(ECO_FROZEN)
	signoff run signoff/$(DESIGN)_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_eco
	$(PYTHON) flow/lib/signoff_ran.py build/signoff/ci_eco/report.json lock design bench coverage mutants

# Hand-off folder and release bars of release 1.1
.PHONY: handoff-eco release-eco

handoff-eco:
	@$(MAKE) --no-print-directory handoff HANDOFF_DIR=build/handoff_eco HANDOFF_DATABASE=$(ECO_LAYOUT) \
	  HANDOFF_GDS=$(ECO_OUT_DIR)/6_final.gds SIGNOFF_DIR=$(ECO_SIGNOFF_DIR)

release-eco:
	@$(MAKE) --no-print-directory release RELEASE_CONFIG=signoff/$(DESIGN)_eco.toml \
	  RELEASE_DIR=build/signoff/eco_release RELEASE_LOG_DIR=build/checks/eco_release
