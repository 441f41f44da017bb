# Project checks that the signoff command does not make

BUILD ?= build
FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad
OWN_BUILD ?= $(BUILD)/own
OWN_THREADS ?= 4

FLOW_RESULTS ?= $(BUILD)/flow/results/asap7/menkib_srt/base
CHECK_RESULTS ?= $(BUILD)/flow/results/asap7/menkib_srt/eco
SYNTH_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
FINAL_NETLIST ?= $(CHECK_RESULTS)/6_final.v
FINAL_ODB ?= $(CHECK_RESULTS)/6_final.odb
ROUTED_ODB ?= $(CHECK_RESULTS)/6_final.odb
CHAIN_FILE ?= $(FLOW_RESULTS)/menkib_srt.scan_chains
SRAM_MODEL = models/fakeregfile_128x64.sv
BUS_PLAN_DOC ?= doc/bus_plan.rst
BUS_PLAN_ROUTED ?= 1

.PHONY: check-own check-scan-shift check-four-state check-vt bus-plan check-bus-plan check-own-bad

check-own: check-scan-shift check-four-state check-vt check-bus-plan

# Cell models
# The kit ships RVT models only, so a copy is renamed for LVT and SLVT. The flops get 50 ps from
# clock to QN, because with zero-delay clock buffers and gates a flop could otherwise take the
# new value of the flop before it.
STDCELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(OWN_BUILD)/cells/asap7_cells.v

$(CELL_MODELS):
	mkdir -p $(@D)
	for vt in R L SL; do \
		sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" -e 's/buf (QN, int_fwire_IQN);/buf #0.05 (QN, int_fwire_IQN);/' \
			$(STDCELL_MODELS)/asap7sc7p5t_*.v $(STDCELL_MODELS)/empty.v || exit 1; \
	done > $@.tmp
	grep -q 'buf #0.05 (QN' $@.tmp
	mv $@.tmp $@

# Scan shift through every chain
check-scan-shift: $(CELL_MODELS)
	tclsh scripts/scan_shift_sim.tcl -netlist $(FINAL_NETLIST) -chains $(CHAIN_FILE) \
		-cells $(CELL_MODELS) -sram $(SRAM_MODEL) -work $(OWN_BUILD)/scan_shift

# Control outputs after reset, RTL and synthesized netlist
FOUR_STATE_ROOT ?= .
check-four-state: $(CELL_MODELS)
	tclsh scripts/four_state_sim.tcl -source rtl -root $(FOUR_STATE_ROOT) -cells $(CELL_MODELS) -sram $(SRAM_MODEL) \
		-work $(OWN_BUILD)/four_state
	tclsh scripts/four_state_sim.tcl -source netlist -netlist $(SYNTH_NETLIST) -cells $(CELL_MODELS) \
		-sram $(SRAM_MODEL) -work $(OWN_BUILD)/four_state

# SLVT share
check-vt:
	VT_INPUT=$(FINAL_ODB) $(OPENROAD) -no_init -exit -threads $(OWN_THREADS) scripts/check_vt_share.tcl

# Bus plan
bus-plan:
	BUS_PLAN_ODB=$(ROUTED_ODB) BUS_PLAN_OUT=$(BUS_PLAN_DOC) BUS_PLAN_ROUTED=$(BUS_PLAN_ROUTED) \
		$(OPENROAD) -no_init -exit -threads $(OWN_THREADS) scripts/bus_plan.tcl

check-bus-plan:
	mkdir -p $(OWN_BUILD)/bus_plan
	BUS_PLAN_ODB=$(ROUTED_ODB) BUS_PLAN_OUT=$(OWN_BUILD)/bus_plan/bus_plan.rst BUS_PLAN_ROUTED=$(BUS_PLAN_ROUTED) \
		BUS_PLAN_COMMITTED=$(BUS_PLAN_DOC) \
		$(OPENROAD) -no_init -exit -threads $(OWN_THREADS) scripts/bus_plan.tcl

# Each check on its bad case
# A bad case passes only if its check fails with the expected message.
OWN_BAD = $(OWN_BUILD)/bad

check-own-bad: $(CELL_MODELS)
	rm -rf $(OWN_BAD)
	mkdir -p $(OWN_BAD)/rtl_copy $(OWN_BAD)/station

	tclsh tests/cases/scan_cut_chain.tcl $(FINAL_NETLIST) $(CHAIN_FILE) $(OWN_BAD)/scan_cut.v
	! tclsh scripts/scan_shift_sim.tcl -netlist $(OWN_BAD)/scan_cut.v -chains $(CHAIN_FILE) \
		-cells $(CELL_MODELS) -sram $(SRAM_MODEL) -work $(OWN_BAD)/scan_shift > $(OWN_BAD)/scan_shift.log
	grep -q '^FAIL check-scan-shift: 1 of 16 chains broken: chain 3 ' $(OWN_BAD)/scan_shift.log \
		|| { echo 'FAIL check-own-bad: the scan shift check passed a cut chain'; exit 1; }

	cp -r design.json rtl $(OWN_BAD)/rtl_copy/
	patch -p1 -d $(OWN_BAD)/rtl_copy < tests/cases/four_state_no_reset.patch
	! tclsh scripts/four_state_sim.tcl -source rtl -root $(OWN_BAD)/rtl_copy -cells $(CELL_MODELS) \
		-sram $(SRAM_MODEL) -work $(OWN_BAD)/four_state > $(OWN_BAD)/four_state.log
	grep -q '^FAIL check-four-state rtl: [0-9]* unknown samples' $(OWN_BAD)/four_state.log \
		|| { echo 'FAIL check-own-bad: the four-state check passed a missing reset'; exit 1; }

	! VT_INPUT=tests/cases/vt_share_bad.v VT_TOP=vt_share_bad \
		$(OPENROAD) -no_init -exit scripts/check_vt_share.tcl > $(OWN_BAD)/vt.log
	grep -q '^FAIL check-vt: SLVT 3 of 8 standard cells (37.50%), limit 25%' $(OWN_BAD)/vt.log \
		|| { echo 'FAIL check-own-bad: the Vt check passed 3 SLVT cells in 8'; exit 1; }

	CHECK_ODB=$(ROUTED_ODB) BAD_ODB=$(OWN_BAD)/station/$(notdir $(ROUTED_ODB)) \
		$(OPENROAD) -no_init -exit -threads $(OWN_THREADS) tests/cases/bus_plan_station.tcl > $(OWN_BAD)/station.log
	! BUS_PLAN_ODB=$(OWN_BAD)/station/$(notdir $(ROUTED_ODB)) BUS_PLAN_OUT=$(OWN_BAD)/station/bus_plan.rst \
		BUS_PLAN_ROUTED=$(BUS_PLAN_ROUTED) BUS_PLAN_COMMITTED=$(BUS_PLAN_DOC) \
		$(OPENROAD) -no_init -exit -threads $(OWN_THREADS) scripts/bus_plan.tcl > $(OWN_BAD)/bus_plan.log
	grep -q '^link 3: .*, stations 1$$' $(OWN_BAD)/bus_plan.log \
		|| { echo 'FAIL check-own-bad: the bus plan missed the added station'; exit 1; }
	grep -q '^FAIL check-bus-plan: $(BUS_PLAN_DOC) differs' $(OWN_BAD)/bus_plan.log \
		|| { echo 'FAIL check-own-bad: the bus plan check passed a changed bus'; exit 1; }

	@echo "PASS check-own-bad: scan, four-state, Vt and bus plan checks each failed on their bad case"
