# Greisen-PNM flow targets

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD_DIR ?= $(CURDIR)/build/flow
FLOW_CONFIG ?= $(CURDIR)/flow/config.mk
FLOW_SCRIPTS = $(CURDIR)/flow/scripts
FLOW_STAMPS = $(FLOW_BUILD_DIR)/stamps

# Pass the dont-use list on make's command line, since the platform sets its
# own and DFFHQx4 must stay out because it has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_BUILD_DIR)/orfs \
  FLOW_BUILD_DIR=$(FLOW_BUILD_DIR) DONT_USE_CELLS='$(FLOW_DONT_USE)'
ORFS_RESULTS = $(FLOW_BUILD_DIR)/orfs/results/asap7/pnm/base

FLOW_RTL ?= $(wildcard $(CURDIR)/rtl/*.sv)
FLOW_SDC = $(CURDIR)/flow/pnm_func.sdc $(CURDIR)/flow/pnm_shift.sdc
FLOW_SETTINGS = $(FLOW_CONFIG) $(FLOW_SCRIPTS)/load.tcl

# Stamp a stage with the hash of its inputs' content
# The stamp is rewritten only when the hash changes, so a stage reruns when
# an input's content, the dont-use list or the value of one of the make
# variables named as the third argument changes, never for a new date
# alone. The back-end stages name the variables that they read, so an edit
# elsewhere in the makefiles reruns nothing.
define flow_stamp
$(FLOW_STAMPS)/$(1).sha: FORCE $(filter $(FLOW_BUILD_DIR)/%.odb,$(2))
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | sed 's| .*/| |'; echo '$(FLOW_DONT_USE)';$(foreach var,$(3), echo '$(var)=$$($(var))';) } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call flow_stamp,synth,$(FLOW_RTL) $(FLOW_SDC) $(FLOW_SETTINGS) $(FLOW_SCRIPTS)/synth.tcl))
$(eval $(call flow_stamp,floorplan,$(FLOW_BUILD_DIR)/1_synth.odb $(FLOW_SDC) $(FLOW_SETTINGS) \
  $(FLOW_SCRIPTS)/scan_swap.tcl $(FLOW_SCRIPTS)/floorplan.tcl))
$(eval $(call flow_stamp,pdn,$(FLOW_BUILD_DIR)/2_floorplan.odb $(FLOW_SETTINGS) $(FLOW_SCRIPTS)/pdn.tcl))
$(eval $(call flow_stamp,gpl,$(FLOW_BUILD_DIR)/3_pdn.odb $(FLOW_SDC) $(FLOW_SETTINGS) \
  $(FLOW_SCRIPTS)/place.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl))
$(eval $(call flow_stamp,place,$(FLOW_BUILD_DIR)/4_1_place_gp.odb $(FLOW_SDC) $(FLOW_SETTINGS) \
  $(FLOW_SCRIPTS)/repair.tcl))

.PHONY: FORCE synth floorplan pdn gpl place flow-ci ci-func ci-shift check-floorplan check-floorplan-gp \
  picture picture-final picture-wiring
FORCE:

# Synthesis
synth: $(FLOW_BUILD_DIR)/1_synth.odb
$(FLOW_BUILD_DIR)/1_synth.odb: $(FLOW_STAMPS)/synth.sha
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD_DIR)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@

# Scan flops and floorplan
floorplan: $(FLOW_BUILD_DIR)/2_floorplan.odb
$(FLOW_BUILD_DIR)/2_floorplan.odb: $(FLOW_STAMPS)/floorplan.sha
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/scan_swap.tcl RUN_LOG_NAME_STEM=2_1_scan_swap
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/floorplan.tcl RUN_LOG_NAME_STEM=2_2_floorplan

# Power grid
pdn: $(FLOW_BUILD_DIR)/3_pdn.odb
$(FLOW_BUILD_DIR)/3_pdn.odb: $(FLOW_STAMPS)/pdn.sha
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/pdn.tcl RUN_LOG_NAME_STEM=3_pdn

# Global placement and scan chains
gpl: $(FLOW_BUILD_DIR)/4_1_place_gp.odb
$(FLOW_BUILD_DIR)/4_1_place_gp.odb: $(FLOW_STAMPS)/gpl.sha
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/place.tcl RUN_LOG_NAME_STEM=4_1_place

# Timing repair and legalization
place: $(FLOW_BUILD_DIR)/4_place.odb
$(FLOW_BUILD_DIR)/4_place.odb: $(FLOW_STAMPS)/place.sha
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/repair.tcl RUN_LOG_NAME_STEM=4_2_repair

# Floorplan and scan targets on the placed design
check-floorplan: $(FLOW_BUILD_DIR)/4_place.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# Floorplan and scan targets on the globally placed design
check-floorplan-gp: $(FLOW_BUILD_DIR)/4_1_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_gp \
	  CHECK_ODB=$(FLOW_BUILD_DIR)/4_1_place_gp.odb

# Continuous integration through global placement
# The two modes are separate targets, so make -j checks them side by side.
# In shift mode scan_mode is freed for check_setup alone: OpenSTA passes no
# clock edge through an ICG whose SE is held at 1.
flow-ci: ci-func ci-shift

ci-func: $(FLOW_BUILD_DIR)/4_1_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/ci_checks.tcl RUN_LOG_NAME_STEM=ci_func \
	  CI_ODB=4_1_place_gp.odb CI_SDC=$(CURDIR)/flow/pnm_func.sdc

ci-shift: $(FLOW_BUILD_DIR)/4_1_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/ci_checks.tcl RUN_LOG_NAME_STEM=ci_shift \
	  CI_ODB=4_1_place_gp.odb CI_SDC=$(CURDIR)/flow/pnm_shift.sdc CI_FREE_PORTS=scan_mode

# Layout picture of the placed design
FLOW_PICTURE ?= $(CURDIR)/runs/pnm_placed.png
picture: $(FLOW_BUILD_DIR)/4_place.odb
	PICTURE_ODB=$< PICTURE_DUMP=$(FLOW_BUILD_DIR)/4_place.boxes \
	  openroad -exit -no_init $(FLOW_SCRIPTS)/layout_dump.tcl
	python3 $(FLOW_SCRIPTS)/layout_picture.py $(FLOW_BUILD_DIR)/4_place.boxes $(FLOW_PICTURE)

# Floorplan picture of the final layout
# Drawn from the final database: die and core, macros, standard cells
# without fill and decap, tap cells, blockages and pins; no metal layer, so
# that neither the straps nor the wiring hide the floorplan.
FLOW_PICTURE_FINAL ?= $(CURDIR)/runs/pnm_final.png
picture-final: $(FLOW_BUILD_DIR)/8_final.gds
	PICTURE_ODB=$(FLOW_BUILD_DIR)/8_final.odb PICTURE_DUMP=$(FLOW_BUILD_DIR)/8_final.boxes \
	  openroad -exit -no_init $(FLOW_SCRIPTS)/layout_dump.tcl
	python3 $(FLOW_SCRIPTS)/layout_picture.py $(FLOW_BUILD_DIR)/8_final.boxes $(FLOW_PICTURE_FINAL)

# Wiring picture of the final GDS: signal layers M2 to M7 and the outline
FLOW_PICTURE_WIRING ?= $(CURDIR)/runs/pnm_final_wiring.png
picture-wiring: $(FLOW_BUILD_DIR)/8_final.gds
	python3 $(FLOW_SCRIPTS)/gds_picture.py $< $(FLOW_PICTURE_WIRING)

include $(CURDIR)/flow/backend.mk
