FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 6
FLOW_CPUS ?= 0-$(shell expr $(FLOW_THREADS) - 1)

SLICE_BUILD := build/afu_slice
SLICE_ORFS := $(abspath $(SLICE_BUILD))/orfs
SLICE_SYNTH_OUT := $(SLICE_ORFS)/results/asap7/afu_slice/base/1_2_yosys.v
SLICE_COMMON := flow/common/libraries.tcl flow/common/timing.tcl flow/common/checks.tcl flow/slice/settings.tcl constraints/afu_slice.sdc
SLICE_RUN = set -o pipefail; mkdir -p $(SLICE_BUILD)/logs; \
	DESIGN_BUILD=$(abspath $(SLICE_BUILD)) taskset -c $(FLOW_CPUS) openroad -exit -no_init -threads $(FLOW_THREADS) $(2) > $(SLICE_BUILD)/logs/$(1).log 2>&1 \
	|| { tail -n 30 $(SLICE_BUILD)/logs/$(1).log; exit 1; }

.PHONY: slice-synth slice-floorplan slice-pdn slice-place-global slice-place slice-report slice-check slice-early slice-ci
.PHONY: FORCE

slice-synth: $(SLICE_BUILD)/1_synth.v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-pdn: $(SLICE_BUILD)/3_pdn.odb
slice-place-global: $(SLICE_BUILD)/4_global_place.odb
slice-place: $(SLICE_BUILD)/5_place.odb

# ORFS decides whether synthesis is stale; the copy keeps its time stamp,
# so the later stages rerun only when the netlist changed
$(SLICE_BUILD)/1_synth.v: FORCE
	mkdir -p $(SLICE_BUILD)
	taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/slice/config.mk) \
		WORK_HOME=$(SLICE_ORFS) NUM_CORES=$(FLOW_THREADS) $(SLICE_SYNTH_OUT)
	cmp -s $(SLICE_SYNTH_OUT) $@ || cp -p $(SLICE_SYNTH_OUT) $@

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/1_synth.v flow/slice/floorplan.tcl flow/common/scan_replace.tcl $(SLICE_COMMON)
	$(call SLICE_RUN,2_floorplan,flow/slice/floorplan.tcl)

$(SLICE_BUILD)/3_pdn.odb: $(SLICE_BUILD)/2_floorplan.odb flow/slice/pdn.tcl $(SLICE_COMMON)
	$(call SLICE_RUN,3_pdn,flow/slice/pdn.tcl)

$(SLICE_BUILD)/4_global_place.odb: $(SLICE_BUILD)/3_pdn.odb flow/slice/global_place.tcl flow/common/scan_stitch.tcl $(SLICE_COMMON)
	$(call SLICE_RUN,4_global_place,flow/slice/global_place.tcl)

$(SLICE_BUILD)/5_place.odb: $(SLICE_BUILD)/4_global_place.odb flow/slice/detail_place.tcl $(SLICE_COMMON)
	$(call SLICE_RUN,5_place,flow/slice/detail_place.tcl)

slice-report: $(SLICE_BUILD)/5_place.odb
	$(call SLICE_RUN,report,flow/slice/report.tcl)
	python3 flow/common/layout_image.py $(SLICE_BUILD)/reports/5_place/boxes.tsv $(SLICE_BUILD)/reports/5_place/placement.png

slice-check: $(SLICE_BUILD)/5_place.odb
	export CHECK_DATABASE=$(SLICE_BUILD)/5_place.odb; $(call SLICE_RUN,check_floorplan,scripts/check_floorplan.tcl)

slice-early: $(SLICE_BUILD)/5_place.odb
	signoff run signoff/afu_slice.toml --early $(SLICE_BUILD)/5_place.odb

# landing checks: the flow through global placement, then the floorplan and constraint checks on it
slice-ci: $(SLICE_BUILD)/4_global_place.odb
	export CHECK_DATABASE=$(SLICE_BUILD)/4_global_place.odb; $(call SLICE_RUN,check_floorplan,scripts/check_floorplan.tcl)
	signoff run signoff/afu_slice.toml --early $(SLICE_BUILD)/4_global_place.odb
