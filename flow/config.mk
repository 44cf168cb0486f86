# Greisen-PNM flow settings

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# Design
export DESIGN_NAME = pnm
export PLATFORM = asap7
export NUM_CORES ?= 8

RTL_DIR ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(RTL_DIR)/pnm_pkg.sv \
                       $(filter-out %/pnm_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/flow/pnm_func.sdc
export FLOW_SCRIPTS_DIR = $(PROJECT_DIR)/flow/scripts

# Macros
MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_128x64 \
              fakeregfile_64x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS = $(foreach name,$(MACRO_NAMES),$(LIB_DIR)/$(name).lib)
export GDS_ALLOW_EMPTY = fake.*

# Libraries
# The flow's default corner is the fast one, so synthesis is pinned to the
# slow one. LVT comes first and so gives the flops and the clock buffers.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# The typical corner serves the hand-off views alone
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock full-adder map and ABC's own pass ahead of the Liberty mapping
# give slower arithmetic at this clock, so both are left out.
export SYNTH_SCRIPT = $(PROJECT_DIR)/flow/scripts/synth.tcl
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export CLOCK_GATE_CELL = ICGx1_ASAP7_75t_L
export CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
export CORE_HEIGHT = 96
export CORE_ASPECT = 4.5
export CORE_UTILIZATION_TARGET = 53
export DIE_MARGIN = 2
export MACRO_HALO = 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Scan
export SCAN_CHAINS_CORE = 7
export SCAN_CHAINS_AXI = 1

# Placement and repair
# The resizer may size scan flops, which synthesis never used.
export PLACE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
export PLACE_DENSITY = 0.60
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export SETUP_SLACK_MARGIN = 0
export TNS_END_PERCENT = 100
