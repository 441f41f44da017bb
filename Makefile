# menkib_srt implementation

BUILD ?= build
NUM_CORES ?= 8
# Detailed routing is most of the run time, and its result depends on the thread count.
ROUTE_CORES ?= 12
DESIGN_JSON ?= design.json
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
SIGNOFF ?= signoff

# The platform overwrites DONT_USE_CELLS in its own config, so the list goes on the command line.
# DFFHQx4 has no scan twin and the scan swap needs every flop as DFFHQN.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	WORK_HOME=$(BUILD)/flow \
	DONT_USE_CELLS='$(DONT_USE)'
ORFS = $(ORFS_MAKE) NUM_CORES=$(NUM_CORES)
ORFS_ROUTE = $(ORFS_MAKE) NUM_CORES=$(ROUTE_CORES)

RESULTS = $(BUILD)/flow/results/asap7/menkib_srt/base
LOGS = $(BUILD)/flow/logs/asap7/menkib_srt/base
REPORTS = $(BUILD)/flow/reports/asap7/menkib_srt/base
PLACED = $(RESULTS)/3_place.odb

export FLOW_HOME

.PHONY: synth floorplan place cts grt route finish eco clean-flow
synth:
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

grt: cts
	$(ORFS) grt

route: grt
	$(ORFS_ROUTE) route

finish: route
	$(ORFS_ROUTE) finish

# Repair against extracted parasitics on the routed block, then the flow's final report and GDS of the
# eco variant. The block is signed off from there.
ECO_RESULTS = $(BUILD)/flow/results/asap7/menkib_srt/eco
eco: finish
	$(MAKE) $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_0_swaps.txt: $(RESULTS)/6_final.odb flow/scripts/eco.tcl
	mkdir -p $(ECO_RESULTS)
	ECO_RESULTS=$(abspath $(ECO_RESULTS)) $(ORFS_ROUTE) run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl RUN_LOG_NAME_STEM=6_0_eco

$(ECO_RESULTS)/6_0_route.def: $(RESULTS)/6_final.odb flow/eco_route.txt flow/scripts/eco_route_patch.py
	mkdir -p $(ECO_RESULTS)
	python3 flow/scripts/eco_route_patch.py $(RESULTS)/6_final.def flow/eco_route.txt $@

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_0_swaps.txt $(ECO_RESULTS)/6_0_route.def flow/scripts/eco_grid.tcl
	ECO_GRID_IN=$(RESULTS)/6_final.odb ECO_SWAPS=$< ECO_ROUTE_DEF=$(ECO_RESULTS)/6_0_route.def ECO_GRID_OUT=$@ \
		$(OPENROAD) -no_init -exit -log $(LOGS)/6_0_eco_grid.log flow/scripts/eco_grid.tcl

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	$(ORFS_ROUTE) FLOW_VARIANT=eco do-6_report do-6_final.sdc do-gds

clean-flow:
	rm -rf $(BUILD)/flow

# Layout pictures for the README
.PHONY: images
IMAGE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -log $(REPORTS)/layout_image.log flow/scripts/layout_image.tcl

images:
	mkdir -p doc/images
	IMAGE_ODB=$(PLACED) IMAGE_FILE=doc/images/menkib_srt_placed.png IMAGE_VIEW=units $(IMAGE)
	IMAGE_ODB=$(ECO_RESULTS)/6_final.odb IMAGE_FILE=doc/images/menkib_srt_routed.png IMAGE_VIEW=wires $(IMAGE)

# Checks on the placed block
# The checks take the block that the full flow placed, unless CHECKED_ODB names another.
.PHONY: global-place check-placed check-floorplan check-floorplan-bad ci-flow signoff-early

FLOW_VARS = $(BUILD)/flow/objects/asap7/menkib_srt/base/vars.tcl
CHECKED_ODB ?= $(PLACED)
CHECK_SDCS = flow:1 func:1 shift:0
CHECK_MODES = $(foreach entry,$(CHECK_SDCS),check-placed-$(firstword $(subst :, ,$(entry))))

$(FLOW_VARS): flow/config.mk
	$(ORFS) vars

# Global placement stitches the scan chains, so the checks can judge them from here on. Cell legality and the
# SRAM keep-outs need legal positions, so the checks get a copy that is legalized and then goes through the
# detailed placement hook, which connects the supply pins of the cells that placement added.
GLOBAL_PLACED = $(RESULTS)/3_3_place_gp.odb
GLOBAL_LEGALIZED = $(RESULTS)/3_3_place_gp_legal.odb

global-place: floorplan
	$(ORFS) 3_3_place_gp
	LEGALIZE_IN=$(GLOBAL_PLACED) LEGALIZE_OUT=$(GLOBAL_LEGALIZED) \
	$(OPENROAD) -no_init -exit -log $(LOGS)/3_3_place_gp_legal.log flow/scripts/legalize_copy.tcl

# One OpenROAD run per mode, so make -j runs them side by side.
check-placed: $(CHECK_MODES)

$(CHECK_MODES): check-placed-%: $(FLOW_VARS)
	CHECK_VARS=$(FLOW_VARS) CHECK_ODB=$(CHECKED_ODB) CHECK_SDC=constraints/menkib_srt_$*.sdc \
	CHECK_UNCONSTRAINED=$(lastword $(subst :, ,$(filter $*:%,$(CHECK_SDCS)))) \
	$(OPENROAD) -no_init -exit -log $(REPORTS)/check_placed_$*.log flow/scripts/check_placed.tcl

check-floorplan:
	CHECK_ODB=$(CHECKED_ODB) CHECK_FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb CHECK_CONFIG=flow/config.mk \
	$(OPENROAD) -no_init -exit -log $(REPORTS)/check_floorplan.log scripts/check_floorplan.tcl

# The check must reject a copy of the placed block with a known set of faults.
check-floorplan-bad:
	CHECK_ODB=$(CHECKED_ODB) BAD_ODB=$(REPORTS)/floorplan_bad.odb \
	$(OPENROAD) -no_init -exit -log $(REPORTS)/floorplan_bad.log tests/cases/floorplan_bad.tcl
	! CHECK_ODB=$(REPORTS)/floorplan_bad.odb CHECK_FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb CHECK_CONFIG=flow/config.mk \
	$(OPENROAD) -no_init -exit -log $(REPORTS)/check_floorplan_bad.log scripts/check_floorplan.tcl
	for fault in macros/orientation macros/inside keepouts pins/south pins/placement chains/3; do \
		grep -q "^FAIL $$fault" $(REPORTS)/check_floorplan_bad.log || { echo "not caught: $$fault"; exit 1; }; \
	done

EARLY_CONFIG ?= signoff/menkib_srt.toml
signoff-early:
	$(SIGNOFF) run $(EARLY_CONFIG) --early $(CHECKED_ODB)

# CI stops after global placement.
ci-flow:
	$(MAKE) global-place
	$(MAKE) -j 3 check-placed check-floorplan check-floorplan-bad signoff-early CHECKED_ODB=$(GLOBAL_LEGALIZED)

# Landing checks
.PHONY: ci
ci:
	scripts/ci.sh

# Project checks beyond the signoff command
include scripts/checks.mk
include scripts/release.mk
include eco/release_1_2.mk
