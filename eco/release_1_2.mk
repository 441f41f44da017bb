# Release 1.2: release 1.0's RTL and testbench with the link-enable change and the register-port repair
# applied as patches, taken through the whole flow of release 1.0 in a build folder of its own. The
# sign-off configuration and eco/design_1_2.json name this folder, so it is fixed.

RELEASE_1_2 = build/release_1_2
RELEASE_1_2_JSON = eco/design_1_2.json
RELEASE_1_2_CONFIG = signoff/menkib_srt_1_2.toml
RELEASE_1_2_RTL_PATCHES = eco/link_enable_rtl.patch eco/register_port_rtl.patch
RELEASE_1_2_TB_PATCHES = eco/link_enable_tb.patch eco/register_port_tb.patch
RELEASE_1_2_MAKE = $(MAKE) BUILD=$(RELEASE_1_2) DESIGN_JSON=$(RELEASE_1_2_JSON)
RELEASE_1_2_RESULTS = $(RELEASE_1_2)/flow/results/asap7/menkib_srt

.PHONY: release-1.2-sources release-1.2 release-1.2-views release-1.2-signoff-run release-1.2-check-own \
	release-1.2-check-views release-1.2-check-views-bad release-1.2-check-floorplan release-1.2-image

# Patched copies
# The flow's synthesis does not follow the Verilog files, so new RTL starts the flow from an empty folder.
RELEASE_1_2_SOURCES = $(RELEASE_1_2)/rtl/menkib_srt.sv $(RELEASE_1_2)/tb/menkib_srt_tb.sv
release-1.2-sources: $(RELEASE_1_2_SOURCES)

$(RELEASE_1_2)/rtl/menkib_srt.sv: $(wildcard rtl/*.sv) design.json $(RELEASE_1_2_RTL_PATCHES)
	rm -rf $(RELEASE_1_2)/rtl $(RELEASE_1_2)/flow
	mkdir -p $(RELEASE_1_2)
	cp -r rtl design.json $(RELEASE_1_2)/
	for patch in $(RELEASE_1_2_RTL_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(RELEASE_1_2) < $$patch || exit 1; \
	done

$(RELEASE_1_2)/tb/menkib_srt_tb.sv: $(wildcard tb/*.sv) $(RELEASE_1_2_TB_PATCHES)
	rm -rf $(RELEASE_1_2)/tb
	mkdir -p $(RELEASE_1_2)
	cp -r tb $(RELEASE_1_2)/
	for patch in $(RELEASE_1_2_TB_PATCHES); do \
		patch -p1 --no-backup-if-mismatch -d $(RELEASE_1_2) < $$patch || exit 1; \
	done

# The whole flow with release 1.0's scripts and settings, repair stage included
release-1.2: $(RELEASE_1_2)/rtl/menkib_srt.sv
	$(RELEASE_1_2_MAKE) eco

# Hand-off views, written before the sign-off run, which holds the committed ones to them
release-1.2-views: $(RELEASE_1_2)/rtl/menkib_srt.sv
	$(RELEASE_1_2_MAKE) views VIEW_CONFIG=$(RELEASE_1_2_CONFIG)

release-1.2-signoff-run: $(RELEASE_1_2_SOURCES)
	$(SIGNOFF) run $(RELEASE_1_2_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

release-1.2-check-views:
	$(RELEASE_1_2_MAKE) check-views VIEW_CONFIG=$(RELEASE_1_2_CONFIG)

release-1.2-check-views-bad:
	$(RELEASE_1_2_MAKE) check-views-bad VIEW_CONFIG=$(RELEASE_1_2_CONFIG)

release-1.2-check-floorplan:
	$(RELEASE_1_2_MAKE) check-floorplan

# Own checks: scan shift through every chain, four-state simulation of the patched RTL and of its
# netlist, SLVT share, and the bus plan of this block against its committed copy
RELEASE_1_2_BUS_PLAN = doc/bus_plan.rst

release-1.2-check-own: $(RELEASE_1_2_SOURCES)
	$(RELEASE_1_2_MAKE) check-scan-shift check-vt check-bus-plan BUS_PLAN_DOC=$(RELEASE_1_2_BUS_PLAN)
	$(RELEASE_1_2_MAKE) check-four-state FOUR_STATE_ROOT=$(RELEASE_1_2)
	$(RELEASE_1_2_MAKE) check-own-bad

# Floorplan picture of the block for the README: lane tiles, SRAMs and link units
release-1.2-image:
	mkdir -p doc/images
	IMAGE_ODB=$(RELEASE_1_2_RESULTS)/eco/6_final.odb IMAGE_FILE=doc/images/menkib_srt_floorplan.png IMAGE_VIEW=units \
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -log $(RELEASE_1_2)/layout_image.log flow/scripts/layout_image.tcl
