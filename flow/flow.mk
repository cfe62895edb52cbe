FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
FLOW_CPUS ?= 0-$(shell expr $(FLOW_THREADS) - 1)

SLICE_BUILD := build/afu_slice
SLICE_ORFS := $(abspath $(SLICE_BUILD))/orfs
SLICE_SYNTH_OUT := $(SLICE_ORFS)/results/asap7/afu_slice/base/1_2_yosys.v
SLICE_COMMON := flow/common/libraries.tcl flow/common/timing.tcl flow/common/checks.tcl flow/slice/settings.tcl constraints/afu_slice.sdc
SLICE_RUN = set -o pipefail; mkdir -p $(SLICE_BUILD)/logs; \
	DESIGN_BUILD=$(abspath $(SLICE_BUILD)) taskset -c $(FLOW_CPUS) openroad -exit -no_init -threads $(FLOW_THREADS) $(2) > $(SLICE_BUILD)/logs/$(1).log 2>&1 \
	|| { tail -n 30 $(SLICE_BUILD)/logs/$(1).log; exit 1; }

.PHONY: slice-synth slice-floorplan slice-pdn slice-place-global slice-place slice-cts slice-route slice-eco slice-final slice-views slice-views-cts slice-signoff
.PHONY: slice-report slice-check slice-early slice-ci
.PHONY: FORCE

slice-synth: $(SLICE_BUILD)/1_synth.v
slice-floorplan: $(SLICE_BUILD)/2_floorplan.odb
slice-pdn: $(SLICE_BUILD)/3_pdn.odb
slice-place-global: $(SLICE_BUILD)/4_global_place.odb
slice-place: $(SLICE_BUILD)/5_place.odb
slice-cts: $(SLICE_BUILD)/6_cts.odb
slice-route: $(SLICE_BUILD)/7_route.odb
slice-eco: $(SLICE_BUILD)/8_eco.odb
slice-final: $(SLICE_BUILD)/final.gds
slice-views: $(SLICE_BUILD)/abstract/afu_slice.lef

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

$(SLICE_BUILD)/5_place.odb: $(SLICE_BUILD)/4_global_place.odb flow/slice/detail_place.tcl flow/slice/clock_gates.tcl $(SLICE_COMMON)
	$(call SLICE_RUN,5_place,flow/slice/detail_place.tcl)

$(SLICE_BUILD)/6_cts.odb: $(SLICE_BUILD)/5_place.odb flow/slice/cts.tcl $(SLICE_COMMON)
	$(call SLICE_RUN,6_cts,flow/slice/cts.tcl)

$(SLICE_BUILD)/7_global_route.odb: $(SLICE_BUILD)/6_cts.odb flow/slice/global_route.tcl $(SLICE_COMMON)
	$(call SLICE_RUN,7_global_route,flow/slice/global_route.tcl)

$(SLICE_BUILD)/7_route.odb: $(SLICE_BUILD)/7_global_route.odb flow/slice/route.tcl $(SLICE_COMMON)
	$(call SLICE_RUN,7_route,flow/slice/route.tcl)

# repair on the extracted route: slew, setup at SS and hold at FF, then the touched nets routed again
$(SLICE_BUILD)/7_route.spef: $(SLICE_BUILD)/7_route.odb flow/slice/parasitics.tcl $(SLICE_COMMON)
	$(call SLICE_RUN,8_parasitics,flow/slice/parasitics.tcl)

$(SLICE_BUILD)/8_eco.odb: $(SLICE_BUILD)/7_route.odb $(SLICE_BUILD)/7_route.spef flow/slice/eco.tcl flow/common/eco_repair.tcl $(SLICE_COMMON)
	$(call SLICE_RUN,8_eco,flow/slice/eco.tcl)

$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/8_eco.odb flow/slice/final.tcl $(SLICE_COMMON)
	export QT_QPA_PLATFORM=offscreen; $(call SLICE_RUN,9_final,flow/slice/final.tcl)

# the kit's cell layouts merged under the routed DEF; the macros have none and stay empty
SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_LEFS := $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(foreach macro,fakeram7_256x34 fakeram7_256x32 fakeregfile_128x64,$(SLICE_PLATFORM)/lef/$(macro).lef)
SLICE_CELL_GDS := $(foreach flavour,L R SL,$(SLICE_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SLICE_PLATFORM)/KLayout/asap7.lyt \
		--output $(SLICE_BUILD)/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(abspath $(SLICE_BUILD))
	set -o pipefail; GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen taskset -c $(FLOW_CPUS) klayout -zz \
		-rd design_name=afu_slice -rd in_def=$(SLICE_BUILD)/final.def -rd in_files="$(SLICE_CELL_GDS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(SLICE_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(SLICE_BUILD)/logs/8_gds.log 2>&1 || { tail -n 30 $(SLICE_BUILD)/logs/8_gds.log; rm -f $@; exit 1; }

# timing views one corner a session; the TT session also writes the LEF and the netlist
$(SLICE_BUILD)/abstract/afu_slice.lef: $(SLICE_BUILD)/final.odb flow/slice/views.tcl flow/slice/settings.tcl flow/common/checks.tcl constraints/afu_slice.sdc
	export VIEW_CORNER=SS; $(call SLICE_RUN,views_SS,flow/slice/views.tcl)
	export VIEW_CORNER=FF; $(call SLICE_RUN,views_FF,flow/slice/views.tcl)
	export VIEW_CORNER=TT; $(call SLICE_RUN,views_TT,flow/slice/views.tcl)

# early views from the clock tree's database, so that the top can be placed before the slice is routed
slice-views-cts: $(SLICE_BUILD)/abstract_cts/afu_slice.lef
$(SLICE_BUILD)/abstract_cts/afu_slice.lef: $(SLICE_BUILD)/6_cts.odb flow/slice/views.tcl flow/slice/settings.tcl flow/common/checks.tcl constraints/afu_slice.sdc
	export VIEW_SOURCE=cts VIEW_CORNER=SS; $(call SLICE_RUN,views_cts_SS,flow/slice/views.tcl)
	export VIEW_SOURCE=cts VIEW_CORNER=FF; $(call SLICE_RUN,views_cts_FF,flow/slice/views.tcl)
	export VIEW_SOURCE=cts VIEW_CORNER=TT; $(call SLICE_RUN,views_cts_TT,flow/slice/views.tcl)

slice-signoff: $(SLICE_BUILD)/final.gds
	taskset -c $(FLOW_CPUS) signoff run signoff/afu_slice.toml -j $(FLOW_THREADS) --out build/signoff/afu_slice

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
