# Timing reports and layout pictures of both revisions' final layouts
# No stage stamp reads this file.

# Timing reports
# One session a corner and mode, on the parasitics that the views wrote.
# The reports go under build/ with the views and are not committed.

TIMING_CORNERS = slow typical fast
TIMING_MODES = func shift

# $(1): design name, $(2): build folder, $(3): views folder, $(4): SDC folder
define timing_reports
	mkdir -p $(3)/timing
	$(foreach corner,$(TIMING_CORNERS),$(foreach mode,$(TIMING_MODES),\
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	    WORK_HOME=$(2)/orfs FLOW_BUILD_DIR=$(2) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	    run RUN_SCRIPT=$(FLOW_SCRIPTS)/timing_report.tcl RUN_LOG_NAME_STEM=10_timing_$(mode)_$(corner) \
	    CORNERS=$(corner) TIMING_CORNER=$(corner) TIMING_MODE=$(mode) TIMING_DESIGN=$(1) \
	    TIMING_SPEF=$(3)/pnm_$(corner).spef TIMING_SDC=$(4)/pnm_$(mode).sdc \
	    TIMING_REPORT=$(3)/timing/$(1)_$(mode)_$(corner).rpt NUM_CORES=4 &&)) true
endef

.PHONY: timing-reports eco-timing-reports
timing-reports: $(FLOW_STAMPS)/views.done
	$(call timing_reports,pnm,$(FLOW_BUILD_DIR),$(VIEWS_DIR),$(CURDIR)/flow)

eco-timing-reports: $(ECO_STAMPS)/views.done
	$(call timing_reports,pnm_eco,$(ECO_DIR),$(ECO_VIEWS_DIR),$(ECO_DIR))

# Floorplan and wiring pictures of the ECO revision's final layout, as for
# the base (flow/flow.mk)
ECO_PICTURE_FINAL ?= $(CURDIR)/runs/pnm_eco_final.png
ECO_PICTURE_WIRING ?= $(CURDIR)/runs/pnm_eco_final_wiring.png
.PHONY: eco-picture-final eco-picture-wiring
eco-picture-final: $(ECO_DIR)/8_final.gds
	PICTURE_ODB=$(ECO_DIR)/8_final.odb PICTURE_DUMP=$(ECO_DIR)/8_final.boxes \
	  openroad -exit -no_init $(FLOW_SCRIPTS)/layout_dump.tcl
	python3 $(FLOW_SCRIPTS)/layout_picture.py $(ECO_DIR)/8_final.boxes $(ECO_PICTURE_FINAL)

eco-picture-wiring: $(ECO_DIR)/8_final.gds
	python3 $(FLOW_SCRIPTS)/gds_picture.py $< $(ECO_PICTURE_WIRING)

# Summary of every revision's timing reports against the sign-off's figures
# Fails if a report or a sign-off figure is missing, or a figure differs.
.PHONY: timing-summary
timing-summary:
	python3 $(FLOW_SCRIPTS)/timing_summary.py $(CURDIR)/build

# Clock offset window of each revision from its functional-mode timing
# reports, for the integration notes
# Fails if a report or a crossing figure is missing.
CLOCK_WINDOW_LEVELS ?= pnm=$(VIEWS_DIR)/timing pnm_eco=$(ECO_VIEWS_DIR)/timing \
  $(foreach level,$(ROUND_LEVELS),$(level)=$(ROUND_DIR)/$(level)/views/timing)
.PHONY: clock-window
clock-window:
	python3 $(FLOW_SCRIPTS)/clock_window.py $(CLOCK_WINDOW_LEVELS)
