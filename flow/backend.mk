# Greisen-PNM back end targets

BACKEND_MK = $(CURDIR)/flow/backend.mk
VIEWS_DIR ?= $(CURDIR)/build/views
# Each stage's stamp names the variables of this file that the stage reads,
# so that an edit here reruns only the stages whose settings changed.
BACKEND_SETTINGS = $(FLOW_SETTINGS)

# Routing runs on a fixed number of threads, so that its results repeat
ROUTE_CORES = 8

# Clock tree
# BUFx12 throughout keeps the leaves' slew low at the slow corner. The AXI
# tree is delayed in BUFx4 steps of about 25 ps to the core tree's insertion.
export CTS_ROOT_BUFFER = BUFx12_ASAP7_75t_L
export CTS_BUFFERS = BUFx12_ASAP7_75t_L
export CTS_BALANCE_BUFFER = BUFx4_ASAP7_75t_L
export CTS_BALANCE_STEP = 25
# Leaf groups of the test controls' buffer trees
export CONTROL_MAX_FANOUT ?= 24
# Gates with more registers than this are cloned by location ahead of the tree
export CTS_GATE_MAX_FANOUT ?= 32
export CTS_GATE_CELL ?= ICGx4_ASAP7_75t_L
# Tree nets with an estimated slew over this at SS get their driver centred,
# and upsized if still slow (the SDC's 85 ps, less about a third for the
# step to extracted wires)
export CTS_CENTRE_SLEW ?= 65
export CTS_STRONG_BUFFER = BUFx24_ASAP7_75t_L
# The SRAM clock pins arrive this much ahead of the registers around them at SS
export CTS_SRAM_EARLY ?= 30
# Hold margin of the repair after the tree, for the step from placement to
# extracted parasitics (derived in the specification, Clocking)
export CTS_HOLD_MARGIN = 15
# Further options to the tree builder
export CTS_EXTRA_ARGS ?=

# Routing
# Detailed routing starts at up to 45 ps of negative setup slack on
# global-route parasitics. What is left on the extracted layout goes to the
# routed ECO.
export ROUTE_ADJUST_M2 = 0.5
export ROUTE_ADJUST_M3 = 0.35
export ROUTE_ADJUST_UPPER = 0.15
export DETAILED_ROUTE_MIN_SLACK = -45
# Hold margin of the routed ECO, on extracted parasitics at the fast corner
export ECO_HOLD_MARGIN = 5

# Routed ECO
# The router stops at the first pass with no violation, and at the latest
# after pass ECO_ROUTE_END_ITER. ECO_EDITS_TCL is an absolute path to a file
# of netlist edits, or empty. A DRT-1231 stop costs one session.
export ECO_ROUTE_END_ITER = 20
ECO_EDITS_TCL ?=
ECO_ROUTE_SESSIONS = 1 2 3 4 5 6
# Nets that the router re-wires beside a changed cell are accepted within
# this distance (um) of the cell (flow/scripts/eco.tcl)
export ECO_REWIRE_MARGIN = 10

# Fill
export FINAL_FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL

# The database that the final stage fills and streams: the routed ECO's
FINAL_SOURCE = 7_eco.odb

$(eval $(call flow_stamp,cts_tree,$(FLOW_BUILD_DIR)/4_place.odb $(FLOW_SDC) $(BACKEND_SETTINGS) \
  $(FLOW_SCRIPTS)/cts.tcl $(FLOW_SCRIPTS)/clock_gates.tcl $(FLOW_SCRIPTS)/control_tree.tcl $(FLOW_SCRIPTS)/scan_reorder.tcl $(FLOW_SCRIPTS)/tree_report.tcl, \
  CTS_ROOT_BUFFER CTS_BUFFERS CTS_BALANCE_BUFFER CTS_BALANCE_STEP CONTROL_MAX_FANOUT CTS_GATE_MAX_FANOUT \
  CTS_GATE_CELL CTS_CENTRE_SLEW CTS_STRONG_BUFFER CTS_SRAM_EARLY CTS_EXTRA_ARGS))
$(eval $(call flow_stamp,cts,$(FLOW_BUILD_DIR)/5_1_cts.odb $(FLOW_SDC) $(BACKEND_SETTINGS) \
  $(FLOW_SCRIPTS)/cts_repair.tcl $(FLOW_SCRIPTS)/scan_reorder.tcl $(FLOW_SCRIPTS)/tree_report.tcl, \
  CTS_HOLD_MARGIN))
$(eval $(call flow_stamp,groute,$(FLOW_BUILD_DIR)/5_cts.odb $(FLOW_SDC) $(BACKEND_SETTINGS) \
  $(FLOW_SCRIPTS)/route.tcl, ROUTE_CORES ROUTE_ADJUST_M2 ROUTE_ADJUST_M3 ROUTE_ADJUST_UPPER))
$(eval $(call flow_stamp,route,$(FLOW_BUILD_DIR)/6_groute.odb $(FLOW_SDC) $(BACKEND_SETTINGS) \
  $(FLOW_SCRIPTS)/route.tcl, ROUTE_CORES DETAILED_ROUTE_MIN_SLACK))
$(eval $(call flow_stamp,eco,$(FLOW_BUILD_DIR)/7_route.odb $(FLOW_SDC) $(BACKEND_SETTINGS) \
  $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/scan_reorder.tcl $(FLOW_SCRIPTS)/tree_report.tcl $(ECO_EDITS_TCL), \
  ROUTE_CORES ECO_HOLD_MARGIN ECO_ROUTE_END_ITER ECO_EDITS_TCL ECO_REWIRE_MARGIN))
$(eval $(call flow_stamp,final,$(FLOW_BUILD_DIR)/$(FINAL_SOURCE) $(FLOW_SDC) $(BACKEND_SETTINGS) \
  $(FLOW_SCRIPTS)/final.tcl, ROUTE_CORES FINAL_SOURCE FINAL_FILL_CELLS))
$(eval $(call flow_stamp,views,$(FLOW_BUILD_DIR)/8_final.odb $(FLOW_SDC) $(BACKEND_SETTINGS) \
  $(FLOW_SCRIPTS)/views.tcl, VIEW_CORNERS VIEW_MODES))

.PHONY: cts_tree cts groute route eco final views

# Clock trees
cts_tree: $(FLOW_BUILD_DIR)/5_1_cts.odb
$(FLOW_BUILD_DIR)/5_1_cts.odb: $(FLOW_STAMPS)/cts_tree.sha
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/cts.tcl RUN_LOG_NAME_STEM=5_1_cts

# Repair after the tree
cts: $(FLOW_BUILD_DIR)/5_cts.odb
$(FLOW_BUILD_DIR)/5_cts.odb: $(FLOW_STAMPS)/cts.sha
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/cts_repair.tcl RUN_LOG_NAME_STEM=5_2_cts_repair

# Global routing and repair
groute: $(FLOW_BUILD_DIR)/6_groute.odb
$(FLOW_BUILD_DIR)/6_groute.odb: $(FLOW_STAMPS)/groute.sha
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/route.tcl RUN_LOG_NAME_STEM=6_groute \
	  ROUTE_STEP=global NUM_CORES=$(ROUTE_CORES)

# Detailed routing
route: $(FLOW_BUILD_DIR)/7_route.odb
$(FLOW_BUILD_DIR)/7_route.odb: $(FLOW_STAMPS)/route.sha
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/route.tcl RUN_LOG_NAME_STEM=7_route \
	  ROUTE_STEP=detailed NUM_CORES=$(ROUTE_CORES)

# Timing ECO on the extracted layout
# Extraction, repair and each routing session run in sessions of their own,
# and the route step repeats until it writes 7_eco.odb (runs/eco.rst).
eco: $(FLOW_BUILD_DIR)/7_eco.odb
$(FLOW_BUILD_DIR)/7_eco.odb: $(FLOW_STAMPS)/eco.sha
	rm -f $@ $(FLOW_BUILD_DIR)/7_eco_partial.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=7_eco_extract \
	  ECO_STEP=extract NUM_CORES=4
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=7_eco_repair \
	  ECO_STEP=repair NUM_CORES=4 ECO_EDITS_TCL='$(ECO_EDITS_TCL)'
	for session in $(ECO_ROUTE_SESSIONS); do \
	  test -f $@ || $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl \
	    RUN_LOG_NAME_STEM=7_eco_route_$$session ECO_STEP=route NUM_CORES=4 \
	    ROUTE_CORES=$(ROUTE_CORES) || exit 1; \
	done; test -f $@

# Fill, final database and GDS
# The platform's KLayout merge reads 6_final.def from the results folder and
# finds its LEFs relative to it, so the DEF gets a hard link in a folder of
# its own. Through a symbolic link KLayout took the LEF paths from the
# target's folder, missed the technology LEF and wrote a GDS without vias.
FINAL_GDS_DIR = $(FLOW_BUILD_DIR)/gds
final: $(FLOW_BUILD_DIR)/8_final.gds
$(FLOW_BUILD_DIR)/8_final.gds: $(FLOW_STAMPS)/final.sha
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/final.tcl RUN_LOG_NAME_STEM=8_final \
	  NUM_CORES=$(ROUTE_CORES) FINAL_SOURCE=$(FINAL_SOURCE)
	mkdir -p $(FINAL_GDS_DIR)
	ln -f $(FLOW_BUILD_DIR)/8_final.def $(FINAL_GDS_DIR)/6_final.def
	$(ORFS) do-klayout_tech do-klayout do-gds-merged RESULTS_DIR=$(FINAL_GDS_DIR) \
	  GDS_MERGED_FILE=$@
$(FLOW_BUILD_DIR)/8_final.odb $(FLOW_BUILD_DIR)/8_final.def $(FLOW_BUILD_DIR)/8_final.v: \
  $(FLOW_BUILD_DIR)/8_final.gds

# Hand-off views
# Each corner's timing view is written in a session of its own. Its SDC has
# no driving cell, since write_timing_model would count one into every arc.
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift
views: $(FLOW_STAMPS)/views.done
$(FLOW_STAMPS)/views.done: $(FLOW_STAMPS)/views.sha
	mkdir -p $(VIEWS_DIR)
	sed '/set_driving_cell/d' $(CURDIR)/flow/pnm_func.sdc > $(VIEWS_DIR)/pnm_model.sdc
	$(foreach corner,$(VIEW_CORNERS),$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/views.tcl \
	  RUN_LOG_NAME_STEM=9_views_$(corner) CORNERS=$(corner) VIEW_CORNER=$(corner) \
	  VIEW_SDC=$(VIEWS_DIR)/pnm_model.sdc VIEWS_DIR=$(VIEWS_DIR) &&) true
	$(foreach mode,$(VIEW_MODES),$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/views.tcl \
	  RUN_LOG_NAME_STEM=9_views_$(mode) VIEW_MODE=$(mode) \
	  VIEW_SDC=$(CURDIR)/flow/pnm_$(mode).sdc VIEWS_DIR=$(VIEWS_DIR) &&) true
	cp $(FLOW_BUILD_DIR)/8_final.v $(VIEWS_DIR)/pnm.v
	cp $(FLOW_BUILD_DIR)/8_final.gds $(VIEWS_DIR)/pnm.gds
	rm -f $(VIEWS_DIR)/pnm_model.sdc
	touch $@
