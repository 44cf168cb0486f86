# Greisen-PNM ECO revision

ECO_DIR = $(CURDIR)/build/eco
ECO_ROUTE_DIR = $(ECO_DIR)/route
ECO_STAMPS = $(ECO_DIR)/stamps
ECO_VIEWS_DIR = $(ECO_DIR)/views
ECO_EDITS = $(CURDIR)/eco/pnm_eco.tcl
ECO_TIMING_EDITS = $(CURDIR)/eco/pnm_eco_timing.tcl
# Result outputs below this slack at SS (ps) after the edits are mended in
# the timing round (eco/pnm_eco_timing.tcl)
ECO_OUTPUT_MARGIN = 15
ECO_SDC = $(ECO_DIR)/pnm_func.sdc $(ECO_DIR)/pnm_shift.sdc
ECO_SETTINGS = $(BACKEND_SETTINGS) $(CURDIR)/eco/eco.mk

# The revision starts from the database that the base's final stage reads,
# the base's routed timing ECO
ECO_BASE = $(FLOW_BUILD_DIR)/$(FINAL_SOURCE)

# Run an ORFS target in one of the revision's folders
# The SDC is given on the command line, since the flow settings set the
# base's own.
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(1)/orfs FLOW_BUILD_DIR=$(1) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' SDC_FILE=$(ECO_DIR)/pnm_func.sdc

# Stamp a step with the hash of its inputs' content and of the values of
# the variables it reads, as flow_stamp does
define eco_stamp
$(ECO_STAMPS)/$(1).sha: FORCE $(filter $(FLOW_BUILD_DIR)/%.odb $(ECO_DIR)/%,$(2))
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | sed 's| .*/| |'; echo '$(FLOW_DONT_USE)';$(foreach var,$(3), echo '$(var)=$$($(var))';) } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call eco_stamp,start,$(ECO_BASE)))
$(eval $(call eco_stamp,route,$(ECO_ROUTE_DIR)/7_route.odb $(ECO_SDC) $(ECO_SETTINGS) $(ECO_EDITS) \
  $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/scan_reorder.tcl $(FLOW_SCRIPTS)/tree_report.tcl, \
  ROUTE_CORES ECO_HOLD_MARGIN ECO_ROUTE_END_ITER ECO_REWIRE_MARGIN))
$(eval $(call eco_stamp,timing,$(ECO_ROUTE_DIR)/7_eco.odb $(ECO_SDC) $(ECO_SETTINGS) $(FLOW_SCRIPTS)/eco.tcl \
  $(ECO_TIMING_EDITS) $(CURDIR)/eco/round_guides.tcl $(FLOW_SCRIPTS)/scan_reorder.tcl $(FLOW_SCRIPTS)/tree_report.tcl, \
  ROUTE_CORES ECO_HOLD_MARGIN ECO_ROUTE_END_ITER ECO_REWIRE_MARGIN ECO_OUTPUT_MARGIN))
$(eval $(call eco_stamp,final,$(ECO_DIR)/7_route.odb $(ECO_SDC) $(ECO_SETTINGS) $(FLOW_SCRIPTS)/final.tcl, \
  ROUTE_CORES FINAL_FILL_CELLS))
$(eval $(call eco_stamp,views,$(ECO_DIR)/8_final.odb $(ECO_SDC) $(ECO_SETTINGS) $(FLOW_SCRIPTS)/views.tcl, \
  VIEW_CORNERS VIEW_MODES))

.PHONY: eco-revision eco-route eco-final eco-views eco-signoff

eco-revision: eco-views

# Constraints of the revision
# Each patch must apply exactly, so a change to the base's SDC near the
# budgets stops the build here.
$(ECO_DIR)/pnm_%.sdc: $(CURDIR)/flow/pnm_%.sdc $(CURDIR)/eco/pnm_%.sdc.patch
	mkdir -p $(@D)
	patch --quiet --fuzz=0 --reject-file=- --output=$@.new $< $(CURDIR)/eco/pnm_$*.sdc.patch
	mv $@.new $@

# Copy of the base's routed database
# It is also the start of the revision's [frozen] sign-off.
$(ECO_ROUTE_DIR)/7_route.odb: $(ECO_STAMPS)/start.sha
	mkdir -p $(@D)
	cp $(ECO_BASE) $@

# Pins, repeaters and repair on the routed base
eco-route: $(ECO_DIR)/7_route.odb
# The flow's ECO stage in its three kinds of session, as make eco runs it
$(ECO_ROUTE_DIR)/7_eco.odb: $(ECO_STAMPS)/route.sha
	rm -f $(ECO_ROUTE_DIR)/7_eco.odb $(ECO_ROUTE_DIR)/7_eco_partial.odb
	$(call eco_orfs,$(ECO_ROUTE_DIR)) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=7_eco_extract \
	  ECO_STEP=extract NUM_CORES=4
	$(call eco_orfs,$(ECO_ROUTE_DIR)) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=7_eco_repair \
	  ECO_STEP=repair NUM_CORES=4 ECO_EDITS_TCL=$(ECO_EDITS)
	for session in $(ECO_ROUTE_SESSIONS); do \
	  test -f $(ECO_ROUTE_DIR)/7_eco.odb || $(call eco_orfs,$(ECO_ROUTE_DIR)) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl \
	    RUN_LOG_NAME_STEM=7_eco_route_$$session ECO_STEP=route NUM_CORES=4 \
	    ROUTE_CORES=$(ROUTE_CORES) || exit 1; \
	done
	test -f $@

# Timing round on the extracted layout of the edits
# The edits' repair times the new nets on estimated wires, at the platform's
# wire RC, and the outputs' chains ran on M2 at about 1.4 times that
# resistance: after routing, result_valid and result_data[12] were 22.1 and
# 5.5 ps short at SS (runs/mends.rst). A second round of the same stage
# mends the outputs below ECO_OUTPUT_MARGIN with eco/pnm_eco_timing.tcl and
# repairs the rest on extracted parasitics, after a whole global route has
# given every net its guides again (eco/round_guides.tcl, as for the rounded
# revisions).
ECO_TIMING_DIR = $(ECO_DIR)/timing
$(ECO_DIR)/7_route.odb: $(ECO_STAMPS)/timing.sha
	mkdir -p $(ECO_TIMING_DIR)
	rm -f $(ECO_TIMING_DIR)/7_eco.odb $(ECO_TIMING_DIR)/7_eco_partial.odb
	cp $(ECO_ROUTE_DIR)/7_eco.odb $(ECO_TIMING_DIR)/7_route.odb
	$(call eco_orfs,$(ECO_TIMING_DIR)) run RUN_SCRIPT=$(CURDIR)/eco/round_guides.tcl RUN_LOG_NAME_STEM=7_eco_guides \
	  NUM_CORES=$(ROUTE_CORES)
	$(call eco_orfs,$(ECO_TIMING_DIR)) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=7_eco_extract \
	  ECO_STEP=extract NUM_CORES=4
	$(call eco_orfs,$(ECO_TIMING_DIR)) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=7_eco_repair \
	  ECO_STEP=repair NUM_CORES=4 ECO_EDITS_TCL=$(ECO_TIMING_EDITS) ECO_OUTPUT_MARGIN=$(ECO_OUTPUT_MARGIN)
	for session in $(ECO_ROUTE_SESSIONS); do \
	  test -f $(ECO_TIMING_DIR)/7_eco.odb || $(call eco_orfs,$(ECO_TIMING_DIR)) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl \
	    RUN_LOG_NAME_STEM=7_eco_route_$$session ECO_STEP=route NUM_CORES=4 \
	    ROUTE_CORES=$(ROUTE_CORES) || exit 1; \
	done
	cp $(ECO_TIMING_DIR)/7_eco.odb $@

# Fill, final database and GDS
# The GDS is streamed through a hard link to the DEF, as for the base.
ECO_GDS_DIR = $(ECO_DIR)/gds
eco-final: $(ECO_DIR)/8_final.gds
$(ECO_DIR)/8_final.gds: $(ECO_STAMPS)/final.sha
	$(call eco_orfs,$(ECO_DIR)) run RUN_SCRIPT=$(FLOW_SCRIPTS)/final.tcl RUN_LOG_NAME_STEM=8_final \
	  NUM_CORES=$(ROUTE_CORES) FINAL_SOURCE=7_route.odb
	mkdir -p $(ECO_GDS_DIR)
	ln -f $(ECO_DIR)/8_final.def $(ECO_GDS_DIR)/6_final.def
	$(call eco_orfs,$(ECO_DIR)) do-klayout_tech do-klayout do-gds-merged RESULTS_DIR=$(ECO_GDS_DIR) \
	  GDS_MERGED_FILE=$@
$(ECO_DIR)/8_final.odb $(ECO_DIR)/8_final.def $(ECO_DIR)/8_final.v: $(ECO_DIR)/8_final.gds

# Hand-off views
eco-views: $(ECO_STAMPS)/views.done
$(ECO_STAMPS)/views.done: $(ECO_STAMPS)/views.sha
	mkdir -p $(ECO_VIEWS_DIR)
	sed '/set_driving_cell/d' $(ECO_DIR)/pnm_func.sdc > $(ECO_VIEWS_DIR)/pnm_model.sdc
	$(foreach corner,$(VIEW_CORNERS),$(call eco_orfs,$(ECO_DIR)) run RUN_SCRIPT=$(FLOW_SCRIPTS)/views.tcl \
	  RUN_LOG_NAME_STEM=9_views_$(corner) CORNERS=$(corner) VIEW_CORNER=$(corner) \
	  VIEW_SDC=$(ECO_VIEWS_DIR)/pnm_model.sdc VIEWS_DIR=$(ECO_VIEWS_DIR) &&) true
	$(foreach mode,$(VIEW_MODES),$(call eco_orfs,$(ECO_DIR)) run RUN_SCRIPT=$(FLOW_SCRIPTS)/views.tcl \
	  RUN_LOG_NAME_STEM=9_views_$(mode) VIEW_MODE=$(mode) \
	  VIEW_SDC=$(ECO_DIR)/pnm_$(mode).sdc VIEWS_DIR=$(ECO_VIEWS_DIR) &&) true
	cp $(ECO_DIR)/8_final.v $(ECO_VIEWS_DIR)/pnm.v
	cp $(ECO_DIR)/8_final.gds $(ECO_VIEWS_DIR)/pnm.gds
	rm -f $(ECO_VIEWS_DIR)/pnm_model.sdc
	touch $@

# Sign-off of the revision alone, then the project's own checks on it
# The command's verdict is kept, so the own checks run on an open or failed
# sign-off too. make signoff, record and release judge both revisions.
eco-signoff: eco-views
	status=0; \
	$(SIGNOFF) run signoff/pnm_eco.toml --out build/signoff/pnm_eco || status=1; \
	bash checks/final_checks.sh eco || status=1; \
	exit $$status
