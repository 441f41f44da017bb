# ORFS configuration for menkib_srt on asap7

# Design
export DESIGN_NAME = menkib_srt
export DESIGN_NICKNAME = menkib_srt
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_SCRIPTS = $(PROJECT_DIR)/flow/scripts
DESIGN_JSON ?= $(PROJECT_DIR)/design.json
DESIGN_SOURCES := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export VERILOG_FILES = $(foreach file,$(DESIGN_SOURCES),$(if $(filter /%,$(file)),$(file),$(PROJECT_DIR)/$(file)))
export SDC_FILE = $(PROJECT_DIR)/constraints/menkib_srt_flow.sdc
export MENKIB_FLOW_SDC = $(SDC_FILE)

# Libraries and corners
# Synthesis maps at the slow corner. OpenROAD stages load slow and fast together, with the SRAM's typical
# view in both because it has no other.
SRAM = fakeregfile_128x64
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(SRAM).lib
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export POST_SYNTH_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl

# Floorplan
export FLOORPLAN_UTILIZATION = 52
export FLOORPLAN_ASPECT = 2
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/place_pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/place_macros.tcl
export SRAM_CHANNEL = 10.8
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_CHAINS = 16
export SCAN_BUFFER = BUFx4_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/post_place.tcl

# Clock tree
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
# A margin of 20 ps put a hold buffer on almost every scan path (24,000 buffers), 5 ps needs about 6,500.
export HOLD_SLACK_MARGIN = 5

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_grt.tcl

# Finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/pre_final_report.tcl
