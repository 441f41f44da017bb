# Release 1.1: the link-enable change as a functional ECO on the routed block of release 1.0
# The RTL and testbench of release 1.0 stay as they are. Their patched copies, the resynthesized
# netlist and every stage on the routed block are built under $(LINK_ENABLE).
# The Makefile no longer includes this file: release 1.2 builds both changes by the whole flow. These
# stages, with signoff/menkib_srt_link_enable.toml and tests/cases/eco_touch, run at commit a36ad7b.

LINK_ENABLE ?= $(BUILD)/link_enable
LINK_ENABLE_JSON = eco/design.json
LINK_ENABLE_FLOW = $(LINK_ENABLE)/flow
LINK_ENABLE_SYNTH = $(LINK_ENABLE_FLOW)/results/asap7/menkib_srt/base/1_2_yosys.v
LINK_ENABLE_LOGS = $(LINK_ENABLE)/logs
# The routed and signed-off block of release 1.0
RELEASE_ODB ?= $(ECO_RESULTS)/6_final.odb
RELEASE_DEF ?= $(ECO_RESULTS)/6_final.def

.PHONY: link-enable-sources link-enable-synth

# Patched copies of the RTL and of the testbench with its model
LINK_ENABLE_SOURCES = $(LINK_ENABLE)/rtl/menkib_srt.sv $(LINK_ENABLE)/tb/menkib_srt_tb.sv
link-enable-sources: $(LINK_ENABLE_SOURCES)

$(LINK_ENABLE_SOURCES) &: $(wildcard rtl/*.sv tb/*.sv) design.json eco/link_enable_rtl.patch eco/link_enable_tb.patch
	rm -rf $(LINK_ENABLE)/rtl $(LINK_ENABLE)/tb
	mkdir -p $(LINK_ENABLE)
	cp -r rtl tb design.json $(LINK_ENABLE)/
	patch -p1 --no-backup-if-mismatch -d $(LINK_ENABLE) < eco/link_enable_rtl.patch
	patch -p1 --no-backup-if-mismatch -d $(LINK_ENABLE) < eco/link_enable_tb.patch

# The patched RTL through the synthesis of release 1.0, with its settings unchanged
link-enable-synth: $(LINK_ENABLE_SYNTH)

# The flow's synthesis rules do not follow the Verilog files, so a changed patch starts from an empty folder.
$(LINK_ENABLE_SYNTH): $(LINK_ENABLE_SOURCES) $(LINK_ENABLE_JSON) flow/config.mk
	rm -rf $(LINK_ENABLE_FLOW)/results/asap7/menkib_srt/base $(LINK_ENABLE_FLOW)/objects/asap7/menkib_srt/base
	$(ORFS) DESIGN_JSON=$(abspath $(LINK_ENABLE_JSON)) WORK_HOME=$(LINK_ENABLE_FLOW) $@

# Stages on the routed block of release 1.0, each in its own folder
LINK_ENABLE_NETLIST = $(LINK_ENABLE)/netlist
LINK_ENABLE_ROUTE = $(LINK_ENABLE)/route
LINK_ENABLE_VARIANT = $(LINK_ENABLE_FLOW)/results/asap7/menkib_srt/link_enable
LINK_ENABLE_ODB = $(LINK_ENABLE_VARIANT)/6_final.odb
LINK_ENABLE_GDS = $(LINK_ENABLE_VARIANT)/6_final.gds
LINK_ENABLE_CHAINS = $(LINK_ENABLE_NETLIST)/menkib_srt.scan_chains
LINK_ENABLE_THREADS ?= 8
# The route stage's peak memory and time are in run 19's record; no other route may run beside it.
LINK_ENABLE_ROUTE_THREADS ?= 10
# Held nets with metal within this many um of a routed net's guide, on the same layer, stay plain nets.
LINK_ENABLE_NEAR ?= 0.2

.PHONY: link-enable-netlist link-enable-route link-enable-splice link-enable-timing link-enable-finish link-enable

link-enable: $(LINK_ENABLE_GDS)

# Netlist patch, placement, clock and scan of the new cells
link-enable-netlist: $(LINK_ENABLE_NETLIST)/patched.odb

$(LINK_ENABLE_NETLIST)/patched.odb $(LINK_ENABLE_NETLIST)/patched.def $(LINK_ENABLE_NETLIST)/changed_nets.txt $(LINK_ENABLE_CHAINS) &: \
		$(RELEASE_ODB) eco/link_enable_netlist.tcl
	mkdir -p $(LINK_ENABLE_NETLIST) $(LINK_ENABLE_LOGS)
	ECO_IN=$(RELEASE_ODB) ECO_OUT_DIR=$(LINK_ENABLE_NETLIST) ECO_CHAINS_IN=$(CHAIN_FILE) \
	$(OPENROAD) -no_init -exit -threads $(LINK_ENABLE_THREADS) -log $(LINK_ENABLE_LOGS)/netlist.log eco/link_enable_netlist.tcl

# Route of the changed nets alone: held nets near their guides stay plain with FIXED wiring, every other
# net is held as special wiring (link_enable_route.py). The routed wiring is then read into the patched
# block, where every wire is a plain wire, and the router's own rule check runs over the tiles that the
# routed nets cross, and again in a small box around each violation that touches the route. A pass is
# clean when the router leaves no violation and the check finds none again. Otherwise the held nets
# named in those violations are routed again in a second pass, from the same patched block; a second
# pass that is not clean stops the stage.
link-enable-route: $(LINK_ENABLE_ROUTE)/wires.def

$(LINK_ENABLE_ROUTE)/wires.def: $(LINK_ENABLE_NETLIST)/patched.def $(LINK_ENABLE_NETLIST)/patched.odb \
		$(LINK_ENABLE_NETLIST)/changed_nets.txt eco/link_enable_route.py eco/link_enable_wires.py \
		eco/link_enable_check.tcl eco/link_enable_touch.py | $(FLOW_VARS)
	rm -rf $(LINK_ENABLE_ROUTE)
	mkdir -p $(LINK_ENABLE_LOGS) $(LINK_ENABLE_ROUTE)
	touch $(LINK_ENABLE_ROUTE)/free_0.txt
	for pass in 1 2; do \
		dir=$(LINK_ENABLE_ROUTE)/$$pass; mkdir -p $$dir; \
		for step in build route; do \
			ECO_STEP=$$step ECO_DEF=$(LINK_ENABLE_NETLIST)/patched.def ECO_NETS=$(LINK_ENABLE_NETLIST)/changed_nets.txt \
			ECO_CELLS=$(LINK_ENABLE_NETLIST)/new_cells.txt ECO_FREE=$(LINK_ENABLE_ROUTE)/free_$$((pass - 1)).txt \
			ECO_NEAR=$(LINK_ENABLE_NEAR) ECO_OUT_DIR=$$dir ECO_VARS=$(FLOW_VARS) ECO_THREADS=$(LINK_ENABLE_ROUTE_THREADS) \
			/usr/bin/time -f "ECO route pass $$pass $$step: %e s, peak %M kB" -a -o $(LINK_ENABLE_ROUTE)/resources.txt \
				$(OPENROAD) -python -no_init -exit eco/link_enable_route.py > $(LINK_ENABLE_LOGS)/route_$${pass}_$$step.log 2>&1 \
				|| { tail -5 $(LINK_ENABLE_LOGS)/route_$${pass}_$$step.log; exit 1; }; \
			grep "^ECO route" $(LINK_ENABLE_LOGS)/route_$${pass}_$$step.log; \
		done; \
		python3 eco/link_enable_wires.py $$dir/scratch_routed.def $$dir/rerouted_nets.txt $$dir/wires.def || exit 1; \
		ECO_IN=$(LINK_ENABLE_NETLIST)/patched.odb ECO_NETS=$$dir/rerouted_nets.txt ECO_WIRES=$$dir/wires.def \
		ECO_CELLS=$(LINK_ENABLE_NETLIST)/new_cells.txt ECO_CHECK_OUT=$$dir/check.rpt ECO_RECHECK_OUT=$$dir/recheck.rpt \
		/usr/bin/time -f "ECO check pass $$pass: %e s, peak %M kB" -a -o $(LINK_ENABLE_ROUTE)/resources.txt \
			$(OPENROAD) -no_init -exit -threads $(LINK_ENABLE_ROUTE_THREADS) -log $(LINK_ENABLE_LOGS)/check_$$pass.log \
			eco/link_enable_check.tcl > /dev/null || exit 1; \
		grep "^ECO check" $(LINK_ENABLE_LOGS)/check_$$pass.log; \
		cp $(LINK_ENABLE_ROUTE)/free_$$((pass - 1)).txt $(LINK_ENABLE_ROUTE)/free_$$pass.txt; \
		python3 eco/link_enable_touch.py $$dir/route_drc.rpt $$dir/rerouted_nets.txt $(LINK_ENABLE_NETLIST)/new_cells.txt \
			$(LINK_ENABLE_ROUTE)/free_$$pass.txt; router=$$?; \
		python3 eco/link_enable_touch.py $$dir/recheck.rpt $$dir/rerouted_nets.txt $(LINK_ENABLE_NETLIST)/new_cells.txt \
			$(LINK_ENABLE_ROUTE)/free_$$pass.txt; check=$$?; \
		if [ $$router -gt 1 ] || [ $$check -gt 1 ]; then exit 1; fi; \
		if [ $$router -eq 0 ] && [ $$check -eq 0 ]; then \
			cp $$dir/rerouted_nets.txt $(LINK_ENABLE_ROUTE)/rerouted_nets.txt; cp $$dir/wires.def $@; \
			cat $(LINK_ENABLE_ROUTE)/resources.txt; exit 0; \
		fi; \
	done; echo "ECO route: violations left after the second pass"; cat $(LINK_ENABLE_ROUTE)/resources.txt; exit 1

# The wiring spliced into the patched block and the gaps filled, as the flow's fill stage of the variant
# link_enable_route, and the flow's final report of that variant
LINK_ENABLE_ROUTED = $(LINK_ENABLE_FLOW)/results/asap7/menkib_srt/link_enable_route
link-enable-splice: $(LINK_ENABLE_ROUTED)/6_final.odb

$(LINK_ENABLE_ROUTED)/6_1_fill.odb: $(LINK_ENABLE_NETLIST)/patched.odb $(LINK_ENABLE_ROUTE)/wires.def eco/link_enable_splice.tcl
	mkdir -p $(LINK_ENABLE_ROUTED)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(LINK_ENABLE_ROUTED)/6_1_fill.sdc
	cp $(ECO_RESULTS)/5_route.sdc $(LINK_ENABLE_ROUTED)/5_route.sdc
	ECO_IN=$(LINK_ENABLE_NETLIST)/patched.odb ECO_NETS=$(LINK_ENABLE_ROUTE)/rerouted_nets.txt ECO_WIRES=$(LINK_ENABLE_ROUTE)/wires.def \
	ECO_VARS=$(FLOW_VARS) ECO_OUT=$@ \
	$(OPENROAD) -no_init -exit -threads $(LINK_ENABLE_THREADS) -log $(LINK_ENABLE_LOGS)/splice.log eco/link_enable_splice.tcl

$(LINK_ENABLE_ROUTED)/6_final.odb: $(LINK_ENABLE_ROUTED)/6_1_fill.odb
	$(ORFS_ROUTE) DESIGN_JSON=$(abspath $(LINK_ENABLE_JSON)) WORK_HOME=$(LINK_ENABLE_FLOW) FLOW_VARIANT=link_enable_route \
		do-6_report do-6_final.sdc

# Timing and slew repair of the spliced block by threshold-voltage swaps alone, with release 1.0's repair
# script (flow/scripts/eco.tcl): the L, R and SL variants of a cell share one layout, so no wire moves.
# The swaps go onto the spliced block as the fill stage of the variant link_enable.
LINK_ENABLE_TIMING = $(LINK_ENABLE)/timing
link-enable-timing: $(LINK_ENABLE_VARIANT)/6_1_fill.odb

$(LINK_ENABLE_TIMING)/6_0_swaps.txt: $(LINK_ENABLE_ROUTED)/6_final.odb flow/scripts/eco.tcl
	mkdir -p $(LINK_ENABLE_TIMING)
	ECO_RESULTS=$(abspath $(LINK_ENABLE_TIMING)) $(ORFS_ROUTE) DESIGN_JSON=$(abspath $(LINK_ENABLE_JSON)) \
		WORK_HOME=$(LINK_ENABLE_FLOW) FLOW_VARIANT=link_enable_route run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl \
		RUN_LOG_NAME_STEM=6_0_eco

$(LINK_ENABLE_VARIANT)/6_1_fill.odb: $(LINK_ENABLE_ROUTED)/6_1_fill.odb $(LINK_ENABLE_TIMING)/6_0_swaps.txt eco/link_enable_swaps.tcl
	mkdir -p $(LINK_ENABLE_VARIANT)
	cp $(LINK_ENABLE_TIMING)/6_1_fill.sdc $(LINK_ENABLE_VARIANT)/6_1_fill.sdc
	cp $(LINK_ENABLE_TIMING)/5_route.sdc $(LINK_ENABLE_VARIANT)/5_route.sdc
	ECO_IN=$(LINK_ENABLE_ROUTED)/6_1_fill.odb ECO_SWAPS=$(LINK_ENABLE_TIMING)/6_0_swaps.txt ECO_OUT=$@ \
	$(OPENROAD) -no_init -exit -log $(LINK_ENABLE_LOGS)/swaps.log eco/link_enable_swaps.tcl

# Final report, netlist and GDS of the variant link_enable, the block of release 1.1
link-enable-finish: $(LINK_ENABLE_GDS)

$(LINK_ENABLE_GDS): $(LINK_ENABLE_VARIANT)/6_1_fill.odb
	$(ORFS_ROUTE) DESIGN_JSON=$(abspath $(LINK_ENABLE_JSON)) WORK_HOME=$(LINK_ENABLE_FLOW) FLOW_VARIANT=link_enable \
		do-6_report do-6_final.sdc do-gds

# Hand-off views of the release 1.1 block and their checks, as for release 1.0 (scripts/release.mk)
LINK_ENABLE_VIEW_VARS = VIEW_RESULTS=$(LINK_ENABLE_VARIANT) VIEW_DIR=$(LINK_ENABLE)/views \
	VIEW_SIGNOFF=$(BUILD)/signoff/link_enable_views VIEW_CONFIG=signoff/menkib_srt_link_enable.toml \
	LIBERTY_CHECK=$(LINK_ENABLE)/liberty_check HANDOFF_CHECK=$(LINK_ENABLE)/handoff_check LEF_BAD=$(LINK_ENABLE)/lef_bad

.PHONY: link-enable-views link-enable-check-views link-enable-check-views-bad
link-enable-views: $(LINK_ENABLE_GDS) $(LINK_ENABLE_SYNTH)
	$(MAKE) views $(LINK_ENABLE_VIEW_VARS)

link-enable-check-views:
	$(MAKE) check-views $(LINK_ENABLE_VIEW_VARS)

link-enable-check-views-bad:
	$(MAKE) check-views-bad $(LINK_ENABLE_VIEW_VARS)

# Own checks of the release 1.1 block: scan shift through every chain with the new flops, four-state
# simulation of the patched RTL and its netlist, SLVT share and the bus plan
LINK_ENABLE_OWN = $(LINK_ENABLE)/own
# The bus plan of the 1.1 block, written by scripts/bus_plan.tcl as release 1.0's: the rerouted nets
# change a few wire lengths and layer shares of links 2 and 4 to 7 and lane 1, and no register or station.
LINK_ENABLE_BUS_PLAN = doc/bus_plan_link_enable.rst

.PHONY: link-enable-check-own
link-enable-check-own: $(CELL_MODELS) $(LINK_ENABLE_SOURCES)
	tclsh scripts/scan_shift_sim.tcl -netlist $(LINK_ENABLE_VARIANT)/6_final.v -chains $(LINK_ENABLE_CHAINS) \
		-cells $(CELL_MODELS) -sram $(SRAM_MODEL) -work $(LINK_ENABLE_OWN)/scan_shift
	tclsh scripts/four_state_sim.tcl -source rtl -root $(LINK_ENABLE) -cells $(CELL_MODELS) -sram $(SRAM_MODEL) \
		-work $(LINK_ENABLE_OWN)/four_state
	tclsh scripts/four_state_sim.tcl -source netlist -netlist $(LINK_ENABLE_SYNTH) -cells $(CELL_MODELS) \
		-sram $(SRAM_MODEL) -work $(LINK_ENABLE_OWN)/four_state
	VT_INPUT=$(LINK_ENABLE_ODB) $(OPENROAD) -no_init -exit -threads $(OWN_THREADS) scripts/check_vt_share.tcl
	mkdir -p $(LINK_ENABLE_OWN)/bus_plan
	BUS_PLAN_ODB=$(LINK_ENABLE_ODB) BUS_PLAN_OUT=$(LINK_ENABLE_OWN)/bus_plan/bus_plan.rst BUS_PLAN_ROUTED=$(BUS_PLAN_ROUTED) \
		BUS_PLAN_COMMITTED=$(LINK_ENABLE_BUS_PLAN) \
		$(OPENROAD) -no_init -exit -threads $(OWN_THREADS) scripts/bus_plan.tcl

# Floorplan picture of the release 1.1 block for the README: lane tiles, SRAMs and link units
.PHONY: link-enable-image
link-enable-image:
	mkdir -p doc/images $(LINK_ENABLE_LOGS)
	IMAGE_ODB=$(LINK_ENABLE_ODB) IMAGE_FILE=doc/images/menkib_srt_floorplan.png IMAGE_VIEW=units \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -log $(LINK_ENABLE_LOGS)/layout_image.log flow/scripts/layout_image.tcl

# Sign-off of the release 1.1 block
.PHONY: link-enable-signoff-run
link-enable-signoff-run: $(LINK_ENABLE_SYNTH)
	$(SIGNOFF) run signoff/menkib_srt_link_enable.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

# The route stage's count of violations must pass a report without one that touches the route, count
# one that does once however often it is listed, name the held nets in it, and fail a report it cannot read.
.PHONY: link-enable-touch-bad
TOUCH_CASES = tests/cases/eco_touch
link-enable-touch-bad:
	mkdir -p $(LINK_ENABLE)
	python3 eco/link_enable_touch.py $(TOUCH_CASES)/clean.rpt $(TOUCH_CASES)/routed.txt $(TOUCH_CASES)/cells.txt
	: > $(LINK_ENABLE)/touch_held.txt
	python3 eco/link_enable_touch.py $(TOUCH_CASES)/touching.rpt $(TOUCH_CASES)/routed.txt $(TOUCH_CASES)/cells.txt \
		$(LINK_ENABLE)/touch_held.txt > $(LINK_ENABLE)/touch.log; test $$? -eq 1
	cat $(LINK_ENABLE)/touch.log
	grep -q "^ECO check: 2 violations touch the route" $(LINK_ENABLE)/touch.log
	printf 'net_held_a\nnet_held_b\n' | cmp - $(LINK_ENABLE)/touch_held.txt
	python3 eco/link_enable_touch.py $(TOUCH_CASES)/unparsed.rpt $(TOUCH_CASES)/routed.txt $(TOUCH_CASES)/cells.txt; \
		test $$? -eq 2
