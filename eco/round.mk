# Greisen-PNM rounded-magnitude revisions: pnm_round and pnm_eco_round

ROUND_DIR = $(CURDIR)/build/round
ROUND_SRC = $(ROUND_DIR)/src
ROUND_STAMPS = $(ROUND_DIR)/stamps
ROUND_PATCH = $(CURDIR)/eco/round.patch
ROUND_EDITS = $(CURDIR)/eco/round_edits.tcl
ROUND_CONES = $(ROUND_DIR)/cones.json
ROUND_SETTINGS = $(BACKEND_SETTINGS) $(CURDIR)/eco/round.mk
ROUND_LEVELS = pnm_round pnm_eco_round

# Nets that the router re-wires beside the ECO are accepted within this
# distance (um) of the ECO's cells (eco/round_route.tcl)
ROUND_REWIRE_MARGIN = 10

# Frozen files that the patch applies to
ROUND_FROZEN = $(sort $(wildcard $(CURDIR)/rtl/*.sv) $(wildcard $(CURDIR)/model/*.py) $(CURDIR)/model/README.rst \
  $(wildcard $(CURDIR)/tb/*.sv) $(wildcard $(CURDIR)/tb/macros/*.v))

# Stamp a step with the hash of its inputs' content
# $(1): step, $(2): files that exist when make starts, $(3): files that an
# earlier step writes (hashed when the stamp is made), $(4): variables
define round_stamp
$(ROUND_STAMPS)/$(1).sha: FORCE $(3)
	@mkdir -p $$(@D)
	@{ sha256sum $(2) $(3) | sed 's| .*/| |'; echo '$(FLOW_DONT_USE)';$(foreach var,$(4), echo '$(var)=$$($(var))';) } \
	  | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

.PHONY: round-src round-synth round-cones round-revisions round-views round-signoff round-final-checks

# Patched copy of the frozen RTL, model, bench and cases
# The patch must apply exactly, so a change to a frozen file near the patch
# stops the build here.
round-src: $(ROUND_SRC)/patched
$(eval $(call round_stamp,src,$(ROUND_FROZEN) $(ROUND_PATCH) $(CURDIR)/eco/round.mk))
$(ROUND_SRC)/patched: $(ROUND_STAMPS)/src.sha
	rm -rf $(ROUND_SRC)
	mkdir -p $(ROUND_SRC)
	cp -r $(CURDIR)/rtl $(CURDIR)/model $(CURDIR)/tb $(ROUND_SRC)/
	patch --quiet --fuzz=0 --reject-file=- --no-backup-if-mismatch -p1 -d $(ROUND_SRC) < $(ROUND_PATCH)
	$(PYTHON) $(ROUND_SRC)/model/pnm_model.py --self-test
	$(PYTHON) $(ROUND_SRC)/model/gen_cases.py
	touch $@

# Synthesis of the patched copy with the base's script and settings
ROUND_SYNTH_DIR = $(ROUND_DIR)/synth
ROUND_SYNTH_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(ROUND_SYNTH_DIR)/orfs FLOW_BUILD_DIR=$(ROUND_SYNTH_DIR) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' RTL_DIR=$(ROUND_SRC)/rtl
round-synth: $(ROUND_DIR)/1_synth.v
$(eval $(call round_stamp,synth,$(FLOW_SDC) $(FLOW_SETTINGS) $(FLOW_SCRIPTS)/synth.tcl,$(ROUND_SRC)/patched))
$(ROUND_DIR)/1_synth.v: $(ROUND_STAMPS)/synth.sha
	rm -rf $(ROUND_SYNTH_DIR)
	$(ROUND_SYNTH_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(ROUND_SYNTH_DIR)/orfs/results/asap7/pnm/base/1_2_yosys.v $@

# Registers whose next state the patch changes, and their cones
# The RTL of both is compared register by register; the cones come from the
# patched synthesis, read with the kit's cells for their pin directions.
round-cones: $(ROUND_CONES)
$(ROUND_DIR)/registers.txt: $(ROUND_SRC)/patched $(CURDIR)/eco/round_registers.py $(CURDIR)/design.json \
  $(CURDIR)/eco/round_design.json
	$(PYTHON) eco/round_registers.py --frozen design.json --patched eco/round_design.json \
	  --macros $(wildcard tb/macros/*.v) --work $(ROUND_DIR)/registers --report $@
# The changed unit is also mapped alone against ROUND_CONE_DELAY, and its
# cones replace the whole synthesis's (eco/round_cone_synth.tcl).
ROUND_CONE_DELAY = 300
$(ROUND_CONES): $(ROUND_DIR)/1_synth.v $(ROUND_DIR)/registers.txt $(CURDIR)/eco/round_cones.py \
  $(CURDIR)/eco/round_cone_synth.tcl $(CURDIR)/eco/round.mk
	libs=$$($(ROUND_SYNTH_ORFS) print-LIB_FILES | sed -n 's/^LIB_FILES: //p'); \
	  test -n "$$libs" || { echo "no Liberty files"; exit 1; }; \
	  yosys -q -p "$$(for lib in $$libs; do printf 'read_liberty -lib %s; ' $$lib; done) \
	    read_verilog $(ROUND_DIR)/1_synth.v; write_json $(ROUND_DIR)/1_synth.json" && \
	  printf 'set_driving_cell BUFx2_ASAP7_75t_L\nset_load 3.898\n' > $(ROUND_DIR)/abc.constr && \
	  ROUND_CONE_LIBS="$$libs" ROUND_CONE_DONT_USE='$(FLOW_DONT_USE)' ROUND_CONE_RTL=$(ROUND_SRC)/rtl/pnm_mag.sv \
	  ROUND_CONE_CONSTR=$(ROUND_DIR)/abc.constr ROUND_CONE_DELAY=$(ROUND_CONE_DELAY) \
	  ROUND_CONE_JSON=$(ROUND_DIR)/pnm_mag.json FLOW_HOME=$(FLOW_HOME) \
	  yosys -q -l $(ROUND_DIR)/pnm_mag.log -c eco/round_cone_synth.tcl
	$(PYTHON) eco/round_cones.py $(ROUND_DIR)/1_synth.json --registers $(ROUND_DIR)/registers.txt --cones $@ \
	  --unit $(ROUND_DIR)/pnm_mag.json --unit-path u_mag.

# Route sessions of an ECO round until one writes 7_eco.odb
# $(1): the round's folder, $(2): the ORFS command
define round_route_sessions
for session in $(ECO_ROUTE_SESSIONS); do \
	  test -f $(1)/7_eco.odb || $(2) WORK_HOME=$(1)/orfs FLOW_BUILD_DIR=$(1) run \
	    RUN_SCRIPT=$(CURDIR)/eco/round_route.tcl RUN_LOG_NAME_STEM=7_eco_route_$$session ECO_STEP=route NUM_CORES=4 \
	    ROUTE_CORES=$(ROUTE_CORES) ROUND_REWIRE_MARGIN=$(ROUND_REWIRE_MARGIN) || exit 1; \
	done; test -f $(1)/7_eco.odb
endef

# One revision's build
# $(1): level, $(2): start database, $(3): folder of its start's SDCs
define round_level
$(1)_DIR = $(ROUND_DIR)/$(1)
$(1)_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' SDC_FILE=$(ROUND_DIR)/$(1)/pnm_func.sdc

$(eval $(call round_stamp,$(1)_start,,$(2)))
$(eval $(call round_stamp,$(1)_route,$(ROUND_SETTINGS) $(ROUND_EDITS) $(FLOW_SCRIPTS)/eco.tcl \
  $(CURDIR)/eco/round_route.tcl $(FLOW_SCRIPTS)/scan_reorder.tcl $(FLOW_SCRIPTS)/tree_report.tcl, \
  $(ROUND_DIR)/$(1)/route/7_route.odb $(ROUND_CONES) $(ROUND_DIR)/$(1)/pnm_func.sdc $(ROUND_DIR)/$(1)/pnm_shift.sdc, \
  ROUTE_CORES ECO_HOLD_MARGIN ECO_ROUTE_END_ITER ECO_REWIRE_MARGIN ROUND_REWIRE_MARGIN))
$(eval $(call round_stamp,$(1)_final,$(ROUND_SETTINGS) $(FLOW_SCRIPTS)/final.tcl, \
  $(ROUND_DIR)/$(1)/7_route.odb $(ROUND_DIR)/$(1)/pnm_func.sdc, \
  ROUTE_CORES FINAL_FILL_CELLS))
$(eval $(call round_stamp,$(1)_views,$(ROUND_SETTINGS) $(FLOW_SCRIPTS)/views.tcl, \
  $(ROUND_DIR)/$(1)/8_final.odb $(ROUND_DIR)/$(1)/pnm_func.sdc $(ROUND_DIR)/$(1)/pnm_shift.sdc, \
  VIEW_CORNERS VIEW_MODES))

# Constraints: the start revision's, unchanged
$(ROUND_DIR)/$(1)/pnm_%.sdc: $(3)/pnm_%.sdc
	mkdir -p $$(@D)
	cp $$< $$@

# Copy of the start database
# It is also the start of the revision's [frozen] sign-off.
$(ROUND_DIR)/$(1)/route/7_route.odb: $(ROUND_STAMPS)/$(1)_start.sha
	mkdir -p $$(@D)
	cp $(2) $$@

# Functional ECO: the edits, repair and routing of the changed nets
# The flow's ECO stage in its three kinds of session, as for the ECO
# revision; the route sessions run eco/round_route.tcl, the flow's route
# step with its allowance for nets that the router re-wires beside the ECO.
$(ROUND_DIR)/$(1)/route/7_eco.odb: $(ROUND_STAMPS)/$(1)_route.sha
	rm -f $$@ $(ROUND_DIR)/$(1)/route/7_eco_partial.odb
	$$($(1)_ORFS) WORK_HOME=$(ROUND_DIR)/$(1)/route/orfs FLOW_BUILD_DIR=$(ROUND_DIR)/$(1)/route run \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=7_eco_extract ECO_STEP=extract NUM_CORES=4
	$$($(1)_ORFS) WORK_HOME=$(ROUND_DIR)/$(1)/route/orfs FLOW_BUILD_DIR=$(ROUND_DIR)/$(1)/route run \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=7_eco_repair ECO_STEP=repair NUM_CORES=4 \
	  ECO_EDITS_TCL=$(ROUND_EDITS) ROUND_CONES=$(ROUND_CONES)
	$$(call round_route_sessions,$(ROUND_DIR)/$(1)/route,$$($(1)_ORFS))

# Timing ECO on the extracted layout of the functional ECO
# The functional ECO's repair times the new nets without wires, and after
# routing the rounding cone was short at SS (runs/round.rst). A second round
# of the same stage, without edits, repairs it on extracted parasitics,
# after a whole global route has given every net its guides again.
$(eval $(call round_stamp,$(1)_timing,$(ROUND_SETTINGS) $(FLOW_SCRIPTS)/eco.tcl $(CURDIR)/eco/round_route.tcl \
  $(CURDIR)/eco/round_guides.tcl \
  $(FLOW_SCRIPTS)/scan_reorder.tcl $(FLOW_SCRIPTS)/tree_report.tcl, \
  $(ROUND_DIR)/$(1)/route/7_eco.odb $(ROUND_DIR)/$(1)/pnm_func.sdc $(ROUND_DIR)/$(1)/pnm_shift.sdc, \
  ROUTE_CORES ECO_HOLD_MARGIN ECO_ROUTE_END_ITER ECO_REWIRE_MARGIN ROUND_REWIRE_MARGIN))
$(ROUND_DIR)/$(1)/7_route.odb: $(ROUND_STAMPS)/$(1)_timing.sha
	mkdir -p $(ROUND_DIR)/$(1)/timing
	rm -f $(ROUND_DIR)/$(1)/timing/7_eco.odb $(ROUND_DIR)/$(1)/timing/7_eco_partial.odb
	cp $(ROUND_DIR)/$(1)/route/7_eco.odb $(ROUND_DIR)/$(1)/timing/7_route.odb
	$$($(1)_ORFS) WORK_HOME=$(ROUND_DIR)/$(1)/timing/orfs FLOW_BUILD_DIR=$(ROUND_DIR)/$(1)/timing run \
	  RUN_SCRIPT=$(CURDIR)/eco/round_guides.tcl RUN_LOG_NAME_STEM=7_eco_guides NUM_CORES=$(ROUTE_CORES)
	$$($(1)_ORFS) WORK_HOME=$(ROUND_DIR)/$(1)/timing/orfs FLOW_BUILD_DIR=$(ROUND_DIR)/$(1)/timing run \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=7_eco_extract ECO_STEP=extract NUM_CORES=4
	$$($(1)_ORFS) WORK_HOME=$(ROUND_DIR)/$(1)/timing/orfs FLOW_BUILD_DIR=$(ROUND_DIR)/$(1)/timing run \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=7_eco_repair ECO_STEP=repair NUM_CORES=4 ECO_EDITS_TCL=
	$$(call round_route_sessions,$(ROUND_DIR)/$(1)/timing,$$($(1)_ORFS))
	cp $(ROUND_DIR)/$(1)/timing/7_eco.odb $$@

# Fill, final database and GDS
$(ROUND_DIR)/$(1)/8_final.gds: $(ROUND_STAMPS)/$(1)_final.sha
	$$($(1)_ORFS) WORK_HOME=$(ROUND_DIR)/$(1)/orfs FLOW_BUILD_DIR=$(ROUND_DIR)/$(1) run \
	  RUN_SCRIPT=$(FLOW_SCRIPTS)/final.tcl RUN_LOG_NAME_STEM=8_final NUM_CORES=$(ROUTE_CORES) FINAL_SOURCE=7_route.odb
	mkdir -p $(ROUND_DIR)/$(1)/gds
	ln -f $(ROUND_DIR)/$(1)/8_final.def $(ROUND_DIR)/$(1)/gds/6_final.def
	$$($(1)_ORFS) WORK_HOME=$(ROUND_DIR)/$(1)/orfs FLOW_BUILD_DIR=$(ROUND_DIR)/$(1) \
	  do-klayout_tech do-klayout do-gds-merged RESULTS_DIR=$(ROUND_DIR)/$(1)/gds GDS_MERGED_FILE=$$@
$(ROUND_DIR)/$(1)/8_final.odb $(ROUND_DIR)/$(1)/8_final.def $(ROUND_DIR)/$(1)/8_final.v: $(ROUND_DIR)/$(1)/8_final.gds

# Hand-off views, one corner or mode a session
$(ROUND_DIR)/$(1)/views.done: $(ROUND_STAMPS)/$(1)_views.sha
	mkdir -p $(ROUND_DIR)/$(1)/views
	sed '/set_driving_cell/d' $(ROUND_DIR)/$(1)/pnm_func.sdc > $(ROUND_DIR)/$(1)/views/pnm_model.sdc
	$(foreach corner,$(VIEW_CORNERS),$$($(1)_ORFS) WORK_HOME=$(ROUND_DIR)/$(1)/orfs FLOW_BUILD_DIR=$(ROUND_DIR)/$(1) \
	  run RUN_SCRIPT=$(FLOW_SCRIPTS)/views.tcl RUN_LOG_NAME_STEM=9_views_$(corner) CORNERS=$(corner) \
	  VIEW_CORNER=$(corner) VIEW_SDC=$(ROUND_DIR)/$(1)/views/pnm_model.sdc VIEWS_DIR=$(ROUND_DIR)/$(1)/views &&) true
	$(foreach mode,$(VIEW_MODES),$$($(1)_ORFS) WORK_HOME=$(ROUND_DIR)/$(1)/orfs FLOW_BUILD_DIR=$(ROUND_DIR)/$(1) \
	  run RUN_SCRIPT=$(FLOW_SCRIPTS)/views.tcl RUN_LOG_NAME_STEM=9_views_$(mode) VIEW_MODE=$(mode) \
	  VIEW_SDC=$(ROUND_DIR)/$(1)/pnm_$(mode).sdc VIEWS_DIR=$(ROUND_DIR)/$(1)/views &&) true
	cp $(ROUND_DIR)/$(1)/8_final.v $(ROUND_DIR)/$(1)/views/pnm.v
	cp $(ROUND_DIR)/$(1)/8_final.gds $(ROUND_DIR)/$(1)/views/pnm.gds
	rm -f $(ROUND_DIR)/$(1)/views/pnm_model.sdc
	touch $$@

# Timing reports, one corner and mode a session
$(1)-timing-reports: $(ROUND_DIR)/$(1)/views.done
	$$(call timing_reports,$(1),$(ROUND_DIR)/$(1),$(ROUND_DIR)/$(1)/views,$(ROUND_DIR)/$(1))

.PHONY: $(1) $(1)-timing-reports
$(1): $(ROUND_DIR)/$(1)/views.done
endef

$(eval $(call round_level,pnm_round,$(FLOW_BUILD_DIR)/$(FINAL_SOURCE),$(CURDIR)/flow))
$(eval $(call round_level,pnm_eco_round,$(ECO_DIR)/7_route.odb,$(ECO_DIR)))

round-revisions: $(ROUND_LEVELS)

# Paths from MAG_SHIFT to the magnitude unit at SS
# On the base's final layout and on each rounded revision's, with the
# parasitics of its slow view.
# $(1): design name, $(2): build folder, $(3): views folder, $(4): SDC folder
define shift_paths
	mkdir -p $(ROUND_DIR)/shift_paths
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(FLOW_CONFIG) \
	  WORK_HOME=$(2)/orfs FLOW_BUILD_DIR=$(2) DONT_USE_CELLS='$(FLOW_DONT_USE)' \
	  run RUN_SCRIPT=$(CURDIR)/eco/shift_paths.tcl RUN_LOG_NAME_STEM=10_shift_paths CORNERS=slow \
	  SHIFT_PATHS_DESIGN=$(1) SHIFT_PATHS_SPEF=$(3)/pnm_slow.spef SHIFT_PATHS_SDC=$(4)/pnm_func.sdc \
	  SHIFT_PATHS_REPORT=$(ROUND_DIR)/shift_paths/$(1).rpt NUM_CORES=4
endef

.PHONY: round-shift-paths
round-shift-paths: $(FLOW_STAMPS)/views.done $(ROUND_DIR)/pnm_round/views.done $(ROUND_DIR)/pnm_eco_round/views.done
	$(call shift_paths,pnm,$(FLOW_BUILD_DIR),$(VIEWS_DIR),$(CURDIR)/flow)
	$(call shift_paths,pnm_round,$(ROUND_DIR)/pnm_round,$(ROUND_DIR)/pnm_round/views,$(ROUND_DIR)/pnm_round)
	$(call shift_paths,pnm_eco_round,$(ROUND_DIR)/pnm_eco_round,$(ROUND_DIR)/pnm_eco_round/views,$(ROUND_DIR)/pnm_eco_round)

# Floorplan pictures of the rounded revisions
# Cells that the revision's start lacks are drawn in orange.
.PHONY: round-pictures
round-pictures: $(ROUND_DIR)/pnm_round/8_final.gds $(ROUND_DIR)/pnm_eco_round/8_final.gds
	$(foreach level,$(ROUND_LEVELS),PICTURE_ODB=$(ROUND_DIR)/$(level)/8_final.odb \
	  PICTURE_START=$(ROUND_DIR)/$(level)/route/7_route.odb PICTURE_DUMP=$(ROUND_DIR)/$(level)/8_final.boxes \
	  openroad -exit -no_init $(FLOW_SCRIPTS)/layout_dump.tcl && \
	  python3 $(FLOW_SCRIPTS)/layout_picture.py $(ROUND_DIR)/$(level)/8_final.boxes $(CURDIR)/runs/$(level)_final.png &&) true
