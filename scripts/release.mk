# Full rebuild and sign-off

SIGNOFF_CORES ?= 8
# For instance SIGNOFF_ARGS=--record, to add the run to the command's records
SIGNOFF_ARGS ?=
UNIT_BUILD ?= $(BUILD)/units

.PHONY: signoff signoff-run unit-sizes

# The whole chain from a clean checkout: the release 1.2 block to GDS, its hand-off views (the sign-off
# run holds the committed views to the ones just written), its sign-off, and our own checks. Release 1.0's
# block is built by make eco and signed off by make signoff-run.
signoff: release-1.2
	$(MAKE) release-1.2-views
	$(MAKE) release-1.2-signoff-run
	$(MAKE) release-1.2-check-floorplan release-1.2-check-own release-1.2-check-views release-1.2-check-views-bad

signoff-run:
	$(SIGNOFF) run signoff/menkib_srt.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS)

unit-sizes:
	mkdir -p $(UNIT_BUILD)
	UNIT_BUILD=$(UNIT_BUILD) yosys -q -c scripts/unit_sizes.tcl
	python3 scripts/unit_sizes.py $(UNIT_BUILD)/unit_sizes.txt menkib_srt

# Hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist, SDC per mode, pin order
VIEW_DIR ?= $(BUILD)/views
VIEW_RESULTS ?= $(ECO_RESULTS)
VIEW_VARS ?= $(BUILD)/flow/objects/asap7/menkib_srt/base/vars.tcl
VIEW_CORNERS = slow typical fast

.PHONY: views check-views check-views-bad
# The flow's variables are written by 'make vars' (in the Makefile), which a fresh build has not run yet.
views: $(FLOW_VARS)
	mkdir -p $(VIEW_DIR)
	for corner in $(VIEW_CORNERS); do \
		VIEW_CORNER=$$corner VIEW_DIR=$(VIEW_DIR) VIEW_ODB=$(VIEW_RESULTS)/6_final.odb VIEW_VARS=$(VIEW_VARS) \
		$(OPENROAD) -no_init -exit -threads $(NUM_CORES) -log $(VIEW_DIR)/views_$$corner.log scripts/views.tcl || exit 1; \
	done
	VIEW_DIR=$(VIEW_DIR) VIEW_ODB=$(VIEW_RESULTS)/6_final.odb \
	$(OPENROAD) -no_init -exit -threads $(NUM_CORES) -log $(VIEW_DIR)/view_lef.log scripts/view_lef.tcl
	$(MAKE) handoff-sdc
	cp $(VIEW_RESULTS)/6_final.gds $(VIEW_DIR)/menkib_srt.gds
	cp $(RESULTS)/menkib_srt.pin_order $(VIEW_DIR)/

check-views: check-lef check-liberty check-handoff-sdc
check-views-bad: check-lef-bad check-liberty-bad check-handoff-sdc-bad

# LEF abstract against the routed block and the pin order file
LEF_VIEW ?= $(VIEW_DIR)/menkib_srt.lef
LEF_BAD = $(BUILD)/lef_bad
LEF_CHECK = CHECK_ODB=$(VIEW_RESULTS)/6_final.odb CHECK_PIN_ORDER=$(RESULTS)/menkib_srt.pin_order \
	$(OPENROAD) -no_init -exit -threads 1 scripts/check_lef.tcl

.PHONY: check-lef check-lef-bad
check-lef:
	CHECK_LEF=$(LEF_VIEW) $(LEF_CHECK)

# The check must reject each damaged copy with the expected message.
check-lef-bad:
	rm -rf $(LEF_BAD)
	tclsh tests/cases/lef_bad.tcl $(LEF_VIEW) $(LEF_BAD)
	! CHECK_LEF=$(LEF_BAD)/swap.lef $(LEF_CHECK) > $(LEF_BAD)/swap.log
	grep -q '^FAIL pins/south: position 227 from west is link3_data\[6\] in the LEF' $(LEF_BAD)/swap.log \
		|| { echo 'FAIL check-lef-bad: the LEF check passed two swapped south pins'; exit 1; }
	! CHECK_LEF=$(LEF_BAD)/m5.lef $(LEF_CHECK) > $(LEF_BAD)/m5.log
	grep -q '^FAIL obstruction/M5: 0 rectangles' $(LEF_BAD)/m5.log \
		|| { echo 'FAIL check-lef-bad: the LEF check passed a missing M5 obstruction'; exit 1; }
	! CHECK_LEF=$(LEF_BAD)/supply.lef $(LEF_CHECK) > $(LEF_BAD)/supply.log
	grep -q '^FAIL supply/VDD/layer: 25 shapes, some on M8' $(LEF_BAD)/supply.log \
		|| { echo 'FAIL check-lef-bad: the LEF check passed a VDD strap on M8'; exit 1; }
	! CHECK_LEF=$(LEF_BAD)/cut.lef $(LEF_CHECK) > $(LEF_BAD)/cut.log
	grep -q '^FAIL check-lef: cannot check: no complete MACRO' $(LEF_BAD)/cut.log \
		|| { echo 'FAIL check-lef-bad: the LEF check passed an abstract cut short'; exit 1; }
	@echo "PASS check-lef-bad: the LEF check failed on each of its four damaged copies"

# Liberty models against the flat block, on the SPEF that 'make views' extracted for them
STA ?= sta
LIBERTY_CHECK ?= $(BUILD)/liberty_check
LIBERTY_CHECK_THREADS ?= 3
.PHONY: check-liberty check-liberty-bad

$(LIBERTY_CHECK)/block_%.txt: $(VIEW_DIR)/menkib_srt_%.spef scripts/check_liberty.tcl
	mkdir -p $(LIBERTY_CHECK)
	CHECK_CORNER=$* CHECK_SIDE=block CHECK_DIR=$(LIBERTY_CHECK) CHECK_ODB=$(VIEW_RESULTS)/6_final.odb \
	CHECK_VARS=$(VIEW_VARS) CHECK_SPEF=$(VIEW_DIR)/menkib_srt_$*.spef \
	$(OPENROAD) -no_init -exit -threads $(LIBERTY_CHECK_THREADS) -log $(LIBERTY_CHECK)/block_$*.log scripts/check_liberty.tcl

check-liberty: $(foreach corner,$(VIEW_CORNERS),$(LIBERTY_CHECK)/block_$(corner).txt)
	status=0; for corner in $(VIEW_CORNERS); do \
		CHECK_CORNER=$$corner CHECK_SIDE=model CHECK_DIR=$(LIBERTY_CHECK) CHECK_LIB=$(VIEW_DIR)/menkib_srt_$$corner.lib \
		$(STA) -no_init -no_splash -exit scripts/check_liberty.tcl > $(LIBERTY_CHECK)/model_$$corner.log || status=1; \
		cat $(LIBERTY_CHECK)/model_$$corner.log; \
	done; exit $$status

# Two damaged copies of the slow model. In the first, the setup of link3_data[17] is 20 ps later; in the
# second, rst_n has lost its setup arc to reg_clk and keeps the one to clk. Each must fail on its own
# damage, and on no other setup or hold figure.
LIBERTY_BAD = $(LIBERTY_CHECK)/menkib_srt_slow_shifted.lib
LIBERTY_BAD_ARC = $(LIBERTY_CHECK)/menkib_srt_slow_no_arc.lib
check-liberty-bad: $(LIBERTY_CHECK)/block_slow.txt
	awk '/^ *pin\("link3_data\[17\]"\)/ { inside = 1 } inside && /setup_rising/ { setup = 1 } \
		inside && setup && /values\(/ { match($$0, /-?[0-9.]+/); \
		$$0 = substr($$0, 1, RSTART - 1) sprintf("%.5f", substr($$0, RSTART, RLENGTH) + 20) substr($$0, RSTART + RLENGTH); \
		if (++edited == 2) inside = 0 } { print } END { exit edited != 2 }' $(VIEW_DIR)/menkib_srt_slow.lib > $(LIBERTY_BAD)
	! CHECK_CORNER=slow CHECK_SIDE=model CHECK_DIR=$(LIBERTY_CHECK) CHECK_LIB=$(LIBERTY_BAD) \
		$(STA) -no_init -no_splash -exit scripts/check_liberty.tcl > $(LIBERTY_CHECK)/model_slow_shifted.log
	grep -q '^FAIL check-liberty slow: link3_data\[17\] setup to clk block -[0-9.]* model -[0-9.]* difference 20.00 ps' \
		$(LIBERTY_CHECK)/model_slow_shifted.log || { echo 'FAIL check-liberty-bad: a setup 20 ps late passed'; exit 1; }
	test $$(grep -c '^FAIL check-liberty slow: .* \(setup\|hold\) to ' $(LIBERTY_CHECK)/model_slow_shifted.log) -eq 1 \
		|| { echo 'FAIL check-liberty-bad: other setup or hold figures failed too'; exit 1; }
	awk '/^ *pin\("rst_n"\)/ { inside = 1 } \
		inside && /^ *timing\(\) \{/ { held = $$0 "\n"; next } \
		held != "" { held = held $$0 "\n"; if ($$0 ~ /^      \}$$/) { if (held !~ /related_pin : "reg_clk"/) printf "%s", held; else removed++; held = "" }; next } \
		inside && /^    \}$$/ { inside = 0 } { print } END { exit removed != 1 }' $(VIEW_DIR)/menkib_srt_slow.lib > $(LIBERTY_BAD_ARC)
	! CHECK_CORNER=slow CHECK_SIDE=model CHECK_DIR=$(LIBERTY_CHECK) CHECK_LIB=$(LIBERTY_BAD_ARC) \
		$(STA) -no_init -no_splash -exit scripts/check_liberty.tcl > $(LIBERTY_CHECK)/model_slow_no_arc.log
	grep -q '^FAIL check-liberty slow: rst_n setup to reg_clk is in the block but not in the model' \
		$(LIBERTY_CHECK)/model_slow_no_arc.log || { echo 'FAIL check-liberty-bad: a missing arc of rst_n passed'; exit 1; }
	test $$(grep -c '^FAIL check-liberty slow: .* \(setup\|hold\) to ' $(LIBERTY_CHECK)/model_slow_no_arc.log) -eq 1 \
		|| { echo 'FAIL check-liberty-bad: other setup or hold figures failed beside the missing arc'; exit 1; }
	@echo "PASS check-liberty-bad: the check rejected the shifted setup of link3_data[17] and the missing arc of rst_n to reg_clk"

# Hand-off SDC per mode and corner
# The port budgets are written against the clock ports with the latency of the committed reference
# register, measured as sign-off measures it: on its parasitics and its copies of the sequential Liberty.
# A sign-off run of the parasitics alone provides both before the views, so that the whole sign-off run
# that follows can hold the committed views to these.
VIEW_SIGNOFF ?= $(BUILD)/signoff/views
VIEW_CONFIG ?= signoff/menkib_srt.toml

$(VIEW_SIGNOFF)/parasitics/SS.spef $(VIEW_SIGNOFF)/parasitics/FF.spef &: $(VIEW_RESULTS)/6_final.odb
	$(SIGNOFF) run $(VIEW_CONFIG) --only parasitics -j $(SIGNOFF_CORES) --out $(VIEW_SIGNOFF)

HANDOFF_SDCS = $(foreach mode,func shift,$(foreach corner,slow fast,$(VIEW_DIR)/menkib_srt_$(mode)_$(corner).sdc))
handoff_mode = $(word 1,$(subst _, ,$1))
handoff_corner = $(word 2,$(subst _, ,$1))
handoff_signoff_corner = $(if $(filter slow,$(call handoff_corner,$1)),SS,FF)

.PHONY: handoff-sdc
handoff-sdc: $(HANDOFF_SDCS)

$(VIEW_DIR)/menkib_srt_%.sdc: $(VIEW_RESULTS)/6_final.odb $(VIEW_SIGNOFF)/parasitics/SS.spef $(VIEW_SIGNOFF)/parasitics/FF.spef \
		constraints/menkib_srt_common.sdc scripts/handoff_sdc.tcl | $(FLOW_VARS)
	mkdir -p $(@D)
	VIEW_MODE=$(call handoff_mode,$*) VIEW_CORNER=$(call handoff_corner,$*) VIEW_DIR=$(VIEW_DIR) VIEW_VARS=$(VIEW_VARS) \
	VIEW_ODB=$(VIEW_RESULTS)/6_final.odb VIEW_SPEF_DIR=$(VIEW_SIGNOFF)/parasitics VIEW_LIBERTY=$(VIEW_SIGNOFF)/liberty \
		$(OPENROAD) -no_init -exit -threads 2 -log $(VIEW_DIR)/handoff_$*.log scripts/handoff_sdc.tcl

# Hand-off SDC against the committed constraints, each mode at SS and FF on sign-off's parasitics
HANDOFF_CHECK ?= $(BUILD)/handoff_check
HANDOFF_CASES = func_slow func_fast shift_slow shift_fast
check_handoff = CHECK_VARS=$(VIEW_VARS) CHECK_ODB=$(VIEW_RESULTS)/6_final.odb CHECK_LIBERTY=$(VIEW_SIGNOFF)/liberty \
	CHECK_MODE=$(call handoff_mode,$1) CHECK_CORNER=$(call handoff_signoff_corner,$1) \
	CHECK_SPEF=$(VIEW_SIGNOFF)/parasitics/$(call handoff_signoff_corner,$1).spef \
	$(OPENROAD) -no_init -exit -threads 2 scripts/check_handoff_sdc.tcl

.PHONY: check-handoff-sdc check-handoff-sdc-bad
.PRECIOUS: $(HANDOFF_CHECK)/committed_%.txt
check-handoff-sdc: $(foreach case,$(HANDOFF_CASES),check-handoff-sdc-$(case))

$(HANDOFF_CHECK)/committed_%.txt: $(VIEW_RESULTS)/6_final.odb $(VIEW_SIGNOFF)/parasitics/SS.spef $(VIEW_SIGNOFF)/parasitics/FF.spef \
		constraints/menkib_srt_common.sdc constraints/menkib_srt_func.sdc constraints/menkib_srt_shift.sdc
	mkdir -p $(@D)
	CHECK_SDC=committed CHECK_FIGURES=$@.tmp $(call check_handoff,$*) > $(HANDOFF_CHECK)/committed_$*.log
	mv $@.tmp $@

check-handoff-sdc-%: $(HANDOFF_CHECK)/committed_%.txt
	CHECK_SDC=$(VIEW_DIR)/menkib_srt_$*.sdc CHECK_FIGURES=$< $(call check_handoff,$*) > $(HANDOFF_CHECK)/handoff_$*.log; \
	status=$$?; grep "^\(PASS\|FAIL\)" $(HANDOFF_CHECK)/handoff_$*.log || status=1; exit $$status

# The check must reject a copy with a link input delay 100 ps short and without the hold exception from
# reg_clk to clk.
check-handoff-sdc-bad: $(HANDOFF_CHECK)/committed_func_slow.txt
	awk '/^set_input_delay -max .* link/ { $$3 = $$3 - 100 } \
		/^set_false_path -hold -from \[get_clocks reg_clk\] -to \[get_clocks clk\]$$/ { next } { print }' \
		$(VIEW_DIR)/menkib_srt_func_slow.sdc > $(HANDOFF_CHECK)/menkib_srt_func_slow_bad.sdc
	test `diff $(VIEW_DIR)/menkib_srt_func_slow.sdc $(HANDOFF_CHECK)/menkib_srt_func_slow_bad.sdc | grep -c "^<"` -eq 2
	! CHECK_SDC=$(HANDOFF_CHECK)/menkib_srt_func_slow_bad.sdc CHECK_FIGURES=$< \
		$(call check_handoff,func_slow) > $(HANDOFF_CHECK)/handoff_bad.log
	grep "^FAIL" $(HANDOFF_CHECK)/handoff_bad.log
	grep -q "^FAIL func SS: .*setup_links" $(HANDOFF_CHECK)/handoff_bad.log
	grep -q "^FAIL func SS: .*hold_reg_clk_to_clk" $(HANDOFF_CHECK)/handoff_bad.log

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
