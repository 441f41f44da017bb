# Full rebuild and sign-off

SIGNOFF_CORES ?= 8
# For instance SIGNOFF_ARGS=--record, to add the run to the command's records
SIGNOFF_ARGS ?=
UNIT_BUILD ?= $(BUILD)/units

.PHONY: signoff signoff-run unit-sizes

# The whole chain from a clean checkout: GDS, the signoff command, then our own checks.
signoff: eco
	$(MAKE) signoff-run
	$(MAKE) check-floorplan check-own check-own-bad

signoff-run:
	$(SIGNOFF) run signoff/menkib_srt.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

unit-sizes:
	mkdir -p $(UNIT_BUILD)
	UNIT_BUILD=$(UNIT_BUILD) yosys -q -c scripts/unit_sizes.tcl
	python3 scripts/unit_sizes.py $(UNIT_BUILD)/unit_sizes.txt menkib_srt

# Hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, SDC, pin order
VIEW_DIR ?= $(BUILD)/views
VIEW_RESULTS ?= $(ECO_RESULTS)
VIEW_VARS ?= $(BUILD)/flow/objects/asap7/menkib_srt/base/vars.tcl

.PHONY: views
# The flow's variables are written by 'make vars' (in the Makefile), which a fresh build has not run yet.
views: $(FLOW_VARS)
	mkdir -p $(VIEW_DIR)
	for corner in slow fast; do \
		VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) VIEW_ODB=$(VIEW_RESULTS)/6_final.odb VIEW_VARS=$(VIEW_VARS) \
		$(OPENROAD) -no_init -exit -threads $(NUM_CORES) -log $(VIEW_DIR)/views_$$corner.log scripts/views.tcl || exit 1; \
	done
	cp $(VIEW_RESULTS)/6_final.gds $(VIEW_DIR)/menkib_srt.gds
	cp $(RESULTS)/menkib_srt.pin_order $(VIEW_DIR)/
	cp constraints/menkib_srt_common.sdc constraints/menkib_srt_func.sdc constraints/menkib_srt_shift.sdc $(VIEW_DIR)/

# Cell area in the SRAM pin channels, for the design review
.PHONY: channel-use
channel-use:
	CHANNEL_ODB=$(ECO_RESULTS)/6_final.odb $(OPENROAD) -no_init -exit scripts/channel_use.tcl

# Worst SRAM paths on sign-off's parasitics (the SRAM's timing view is typical only)
.PHONY: sram-paths
SIGNOFF_OUT ?= $(BUILD)/signoff/menkib_srt
sram-paths: $(FLOW_VARS)
	for corner in SS FF; do \
		SRAM_CORNER=$$corner SRAM_ODB=$(ECO_RESULTS)/6_final.odb SRAM_SPEF_DIR=$(SIGNOFF_OUT)/parasitics SRAM_VARS=$(VIEW_VARS) \
		$(OPENROAD) -no_init -exit -threads 1 -log $(REPORTS)/sram_paths_$$corner.log scripts/sram_paths.tcl || exit 1; \
	done
	grep -h "^block\|^sram" $(REPORTS)/sram_paths_SS.log $(REPORTS)/sram_paths_FF.log
