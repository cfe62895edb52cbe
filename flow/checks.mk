FLOW_HOME ?= /opt/orfs/flow
CHECKS_CPUS ?= 0
CHECKS_BUILD := build/checks

# placed databases for now, the final ones once they exist
CHECKS_SLICE_DB ?= build/afu_slice/5_place.odb
CHECKS_TOP_DB ?= build/afu_top/placed.odb

# parasitics for flat timing, with CORNER standing for SS, TT or FF; none before routing
FLAT_TOP_SPEF ?=
FLAT_SLICE_SPEF ?=
FLAT_CORNERS := SS TT FF
FLAT_MODES := func shift

CHECKS_RUN = taskset -c $(CHECKS_CPUS) timeout $(1)
CHECKS_OPENROAD = taskset -c $(CHECKS_CPUS) timeout 3600 openroad -exit -no_init -threads 1
TOP_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/afu_top.json'))['files']))")

.PHONY: checks checks-netlists checks-netlist-slice checks-netlist-top checks-scan checks-scan-slice checks-scan-top checks-reset checks-flat checks-targets checks-margin

checks: checks-scan checks-reset checks-flat checks-targets checks-margin

$(CHECKS_BUILD)/cells.v: scripts/cell_models.tcl
	mkdir -p $(CHECKS_BUILD)
	FLOW_HOME=$(FLOW_HOME) CELL_MODELS=$@ $(call CHECKS_RUN,600) yosys -q -c scripts/cell_models.tcl

# netlists and expected chains, written afresh from the databases on every run; the databases
# are no prerequisites, so that these checks never start the flow
checks-netlists: checks-netlist-slice checks-netlist-top

checks-netlist-slice:
	mkdir -p $(CHECKS_BUILD)
	SCAN_DATABASE=$(CHECKS_SLICE_DB) SCAN_NETLIST=$(CHECKS_BUILD)/afu_slice.v SCAN_TABLE=$(CHECKS_BUILD)/afu_slice.chains \
		$(CHECKS_OPENROAD) scripts/scan_netlist.tcl > $(CHECKS_BUILD)/afu_slice_netlist.log 2>&1 \
		|| { tail -n 5 $(CHECKS_BUILD)/afu_slice_netlist.log; exit 1; }

checks-netlist-top: checks-netlist-slice
	SCAN_DATABASE=$(CHECKS_TOP_DB) SCAN_NETLIST=$(CHECKS_BUILD)/afu_top.v SCAN_TABLE=$(CHECKS_BUILD)/afu_top.chains \
		SCAN_BLOCK_TABLE=$(CHECKS_BUILD)/afu_slice.chains \
		$(CHECKS_OPENROAD) scripts/scan_netlist.tcl > $(CHECKS_BUILD)/afu_top_netlist.log 2>&1 \
		|| { tail -n 5 $(CHECKS_BUILD)/afu_top_netlist.log; exit 1; }

checks-scan: checks-scan-slice checks-scan-top

checks-scan-slice: $(CHECKS_BUILD)/cells.v checks-netlist-slice
	$(call CHECKS_RUN,1800) iverilog -g2012 -o $(CHECKS_BUILD)/scan_slice.vvp -s scan_shift_slice_tb $(CHECKS_BUILD)/cells.v \
		rtl/macros/*.sv $(CHECKS_BUILD)/afu_slice.v scripts/scan_shift_check.sv scripts/scan_shift_slice_tb.sv
	set -o pipefail; $(call CHECKS_RUN,1800) vvp -n $(CHECKS_BUILD)/scan_slice.vvp +chains=$(CHECKS_BUILD)/afu_slice.chains \
		| tee $(CHECKS_BUILD)/scan_slice.log
	grep -q '^SCAN PASS' $(CHECKS_BUILD)/scan_slice.log

# the whole unit, every slice as its netlist: about 20 minutes on one core
checks-scan-top: $(CHECKS_BUILD)/cells.v checks-netlists
	$(call CHECKS_RUN,3600) iverilog -g2012 -o $(CHECKS_BUILD)/scan_top.vvp -s scan_shift_top_tb $(CHECKS_BUILD)/cells.v \
		rtl/macros/*.sv $(CHECKS_BUILD)/afu_slice.v $(CHECKS_BUILD)/afu_top.v scripts/scan_shift_check.sv scripts/scan_shift_top_tb.sv
	set -o pipefail; $(call CHECKS_RUN,7200) vvp -n $(CHECKS_BUILD)/scan_top.vvp +chains=$(CHECKS_BUILD)/afu_top.chains \
		| tee $(CHECKS_BUILD)/scan_top.log
	grep -q '^SCAN PASS' $(CHECKS_BUILD)/scan_top.log

# four-state reset: Icarus cannot elaborate the RTL as written, so it runs on the RTL as
# Yosys reads it (processes lowered, nothing mapped or optimized)
$(CHECKS_BUILD)/afu_top_rtl.v: flow/checks.mk $(TOP_RTL) rtl/macros/fakeram7_256x32.sv rtl/macros/fakeram7_256x34.sv rtl/macros/fakeregfile_128x64.sv
	mkdir -p $(CHECKS_BUILD)
	$(call CHECKS_RUN,1800) yosys -q -p "read_liberty -lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib; \
		read_slang rtl/macros/*.sv $(TOP_RTL) --top afu_top; hierarchy -top afu_top; proc; bwmuxmap; chformal -remove; opt_clean; \
		write_verilog -noattr $@"

checks-reset: $(CHECKS_BUILD)/cells.v $(CHECKS_BUILD)/afu_top_rtl.v
	$(call CHECKS_RUN,3600) iverilog -g2012 -o $(CHECKS_BUILD)/reset_x.vvp -s reset_x_tb $(CHECKS_BUILD)/cells.v \
		$(CHECKS_BUILD)/afu_top_rtl.v scripts/reset_x_tb.sv
	set -o pipefail; $(call CHECKS_RUN,7200) vvp -n $(CHECKS_BUILD)/reset_x.vvp +seed=1 | tee $(CHECKS_BUILD)/reset_x.log
	grep -q '^RESET PASS' $(CHECKS_BUILD)/reset_x.log

# flat timing in sta: every corner and mode, one session each
FLAT_LOGS := $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(CHECKS_BUILD)/flat_$(mode)_$(corner).log))

checks-flat: $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),checks-flat-$(mode)-$(corner)))
	@grep -h '^FLAT [a-z]* [A-Z]*:' $(FLAT_LOGS) || true
	@failed=0; for log in $(FLAT_LOGS); do grep -q '^FLAT PASS' $$log || { echo "FLAT FAIL: $$log"; failed=1; }; done; test $$failed = 0

checks-flat-%: checks-netlists
	-FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*)) \
		FLAT_SLICE_NETLIST=$(CHECKS_BUILD)/afu_slice.v FLAT_TOP_NETLIST=$(CHECKS_BUILD)/afu_top.v \
		FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
		$(call CHECKS_RUN,3600) sta -no_init -no_splash -exit -threads 1 scripts/flat_timing.tcl \
		> $(CHECKS_BUILD)/flat_$(subst -,_,$*).log 2>&1

# targets that signoff does not measure
checks-targets:
	mkdir -p $(CHECKS_BUILD)
	-CHECK_DATABASE=$(CHECKS_TOP_DB) CHECK_SLICE_DATABASE=$(CHECKS_SLICE_DB) TOP_BUILD=$(abspath build/afu_top) \
		TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) FLOW_HOME=$(FLOW_HOME) \
		$(CHECKS_OPENROAD) scripts/check_targets.tcl > $(CHECKS_BUILD)/targets_top.log 2>&1
	@grep -h -E '^(PASS|FAIL|check_targets|Error)' $(CHECKS_BUILD)/targets_top.log || true
	grep -q '^check_targets: all checks passed' $(CHECKS_BUILD)/targets_top.log

# the setup slack that the compare and resolve stages keep for the ECO, on the slice's extracted database
checks-margin:
	mkdir -p $(CHECKS_BUILD)
	DESIGN_BUILD=$(abspath build/afu_slice) MARGIN_DATABASE=$(CHECKS_SLICE_DB) MARGIN_SPEF=$(subst CORNER,SS,$(FLAT_SLICE_SPEF)) \
		$(CHECKS_OPENROAD) scripts/check_eco_margin.tcl > $(CHECKS_BUILD)/eco_margin.log 2>&1; status=$$?; \
		grep -h -E '^(PASS|FAIL|check_eco_margin|Error)' $(CHECKS_BUILD)/eco_margin.log; exit $$status
