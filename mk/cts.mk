# Clock tree stage

CTS_MODES := func shift capture
CTS_RUN := $(OPENROAD) flow/lib/cts.tcl

.PHONY: cts

# Each mode is repaired and reported in a session of its own, because one
# session keeps a single set of constraints.
cts: place
	@$(STAMP) cts --stamp $(OUT_DIR)/.cts.stamp --log $(LOG_DIR)/5_cts.log \
	  --inputs $(OUT_DIR)/3_place.odb constraints/shift.sdc constraints/capture.sdc $(CONSTRAINTS) \
	    $(SETUP) $(RC) flow/lib/cts.tcl $(DESIGN_DIR)/clock.tcl \
	  --outputs $(OUT_DIR)/5_cts.odb $(foreach mode,$(CTS_MODES),$(OUT_DIR)/reports/cts_clocks_$(mode).txt) \
	  --command "CTS_STEP=tree $(CTS_RUN) \
	    && for mode in $(CTS_MODES); do CTS_STEP=repair CTS_MODE=\$$mode $(CTS_RUN) || exit 1; done \
	    && for mode in $(CTS_MODES); do CTS_STEP=report CTS_MODE=\$$mode $(CTS_RUN) || exit 1; done"
