FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD := build/afu_top
TOP_THREADS ?= 4
TOP_CPUS ?= 0-3

# the slice flow's abstract; a provisional one from the planned outline stands in until it exists
TOP_SLICE_VIEWS ?= $(abspath build/afu_slice/abstract)
ifeq ($(wildcard $(TOP_SLICE_VIEWS)/afu_slice.lef),)
  TOP_SLICE_VIEWS := $(abspath $(TOP_BUILD)/provisional)
endif

$(abspath $(TOP_BUILD)/provisional)/afu_slice.lef: flow/top/provisional_abstract.tcl rtl/slice/afu_slice.sv
	tclsh flow/top/provisional_abstract.tcl $(TOP_BUILD)/provisional rtl/slice/afu_slice.sv

TOP_ENV = TOP_BUILD=$(abspath $(TOP_BUILD)) TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen
TOP_COMMON := flow/common/libraries.tcl flow/common/checks.tcl flow/common/timing.tcl flow/top/settings.tcl \
  flow/top/libraries.tcl flow/top/checks.tcl constraints/afu_top.sdc

# a stage's database stands only once both modes' constraints pass on it
define TOP_RUN
	set -o pipefail; mkdir -p $(TOP_BUILD)/logs; \
	$(TOP_ENV) taskset -c $(TOP_CPUS) openroad -exit -no_init -threads $(TOP_THREADS) -log $(TOP_BUILD)/logs/$(1).log $(2) > $(TOP_BUILD)/logs/$(1).out \
	|| { tail -n 30 $(TOP_BUILD)/logs/$(1).log $(TOP_BUILD)/logs/$(1).out; rm -f $(TOP_BUILD)/$(1).odb; exit 1; }
	set -o pipefail; TOP_CHECK_DB=$(abspath $(TOP_BUILD)/$(1).odb) TOP_CHECK_MODE=shift \
	$(TOP_ENV) taskset -c $(TOP_CPUS) openroad -exit -no_init -threads $(TOP_THREADS) -log $(TOP_BUILD)/logs/$(1)_shift.log flow/top/check.tcl > /dev/null \
	|| { tail -n 30 $(TOP_BUILD)/logs/$(1)_shift.log; rm -f $(TOP_BUILD)/$(1).odb; exit 1; }
	TOP_PICTURE_DB=$(abspath $(TOP_BUILD)/$(1).odb) TOP_PICTURE=$(abspath $(TOP_BUILD)/$(1).png) \
	TOP_PICTURE_SUPPLIES=$(if $(filter floorplan,$(1)),true,false) \
	$(TOP_ENV) openroad -exit -no_init -log $(TOP_BUILD)/logs/$(1)_picture.log flow/top/picture.tcl > /dev/null
endef

.PHONY: top-synth top-floorplan top-place top-cts top-global-route top-route top-eco top-final top-signoff top-report top-early top-early-synth top-ci FORCE

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-place: $(TOP_BUILD)/placed.odb
top-cts: $(TOP_BUILD)/cts.odb
top-global-route: $(TOP_BUILD)/global_route.odb
top-route: $(TOP_BUILD)/route.odb
top-eco: $(TOP_BUILD)/eco.odb
top-final: $(TOP_BUILD)/final.gds

# ORFS decides whether synthesis is stale; the copy keeps its time stamp
$(TOP_BUILD)/synth.v: FORCE $(TOP_SLICE_VIEWS)/afu_slice.lef
	mkdir -p $(TOP_BUILD)
	taskset -c $(TOP_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/top/config.mk) \
		WORK_HOME=$(abspath $(TOP_BUILD))/orfs NUM_CORES=$(TOP_THREADS) TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) \
		$(abspath $(TOP_BUILD))/orfs/results/asap7/afu_top/base/1_2_yosys.v
	cmp -s $(TOP_BUILD)/orfs/results/asap7/afu_top/base/1_2_yosys.v $@ || cp -p $(TOP_BUILD)/orfs/results/asap7/afu_top/base/1_2_yosys.v $@

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v flow/top/floorplan.tcl flow/top/pdn.tcl $(TOP_COMMON)
	$(call TOP_RUN,floorplan,flow/top/floorplan.tcl)

$(TOP_BUILD)/placed.odb: $(TOP_BUILD)/floorplan.odb flow/top/place.tcl flow/common/scan_replace.tcl flow/top/scan_stitch.tcl $(TOP_COMMON)
	$(call TOP_RUN,placed,flow/top/place.tcl)

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/placed.odb flow/top/cts.tcl flow/top/clock_balance.tcl flow/top/scan_order.tcl flow/top/slice_obstructions.tcl $(TOP_SLICE_VIEWS)/afu_slice_SS.lib $(TOP_SLICE_VIEWS)/afu_slice.lef $(TOP_COMMON)
	$(call TOP_RUN,cts,flow/top/cts.tcl)

$(TOP_BUILD)/global_route.odb: $(TOP_BUILD)/cts.odb flow/top/global_route.tcl flow/top/clock_balance.tcl flow/top/channel_layers.tcl $(TOP_COMMON)
	$(call TOP_RUN,global_route,flow/top/global_route.tcl)

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/global_route.odb flow/top/route.tcl $(TOP_COMMON)
	$(call TOP_RUN,route,flow/top/route.tcl)

# repair on the extracted route, then the touched nets routed again
$(TOP_BUILD)/route.spef: $(TOP_BUILD)/route.odb flow/top/parasitics.tcl $(TOP_COMMON)
	set -o pipefail; $(TOP_ENV) taskset -c $(TOP_CPUS) openroad -exit -no_init -threads $(TOP_THREADS) \
		-log $(TOP_BUILD)/logs/parasitics.log flow/top/parasitics.tcl > /dev/null || { rm -f $@; exit 1; }

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/route.odb $(TOP_BUILD)/route.spef flow/top/eco.tcl flow/common/eco_repair.tcl $(TOP_COMMON)
	$(call TOP_RUN,eco,flow/top/eco.tcl)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/eco.odb flow/top/final.tcl $(TOP_COMMON)
	$(call TOP_RUN,final,flow/top/final.tcl)

# the kit's cell layouts and the slice's own GDS merged under the routed DEF
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7
TOP_LEFS := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,L R SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) $(TOP_SLICE_VIEWS)/afu_slice.lef
TOP_GDS_IN := $(foreach flavour,L R SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) $(abspath build/afu_slice/final.gds)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb build/afu_slice/final.gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
		--output $(TOP_BUILD)/klayout.lyt --lef-files $(TOP_LEFS) --reference-dir $(abspath $(TOP_BUILD))
	set -o pipefail; GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen taskset -c $(TOP_CPUS) klayout -zz \
		-rd design_name=afu_top -rd in_def=$(TOP_BUILD)/final.def -rd in_files="$(TOP_GDS_IN)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/final_gds.log 2>&1 || { tail -n 30 $(TOP_BUILD)/logs/final_gds.log; rm -f $@; exit 1; }

top-signoff: $(TOP_BUILD)/final.gds
	taskset -c $(TOP_CPUS) signoff run signoff/afu_top.toml -j $(TOP_THREADS) --out build/signoff/afu_top -D slice_views=$(TOP_SLICE_VIEWS)

top-report: $(TOP_BUILD)/placed.odb
	set -o pipefail; $(TOP_ENV) taskset -c $(TOP_CPUS) openroad -exit -no_init -threads $(TOP_THREADS) \
		-log $(TOP_BUILD)/logs/report.log flow/top/report.tcl > /dev/null

top-early: $(TOP_BUILD)/placed.odb
	taskset -c $(TOP_CPUS) signoff run signoff/afu_top.toml --early $(TOP_BUILD)/placed.odb -D slice_views=$(TOP_SLICE_VIEWS)

top-early-synth: $(TOP_BUILD)/synth.v
	taskset -c $(TOP_CPUS) signoff run signoff/afu_top.toml --early $(TOP_BUILD)/synth.v -D slice_views=$(TOP_SLICE_VIEWS)

# landing checks: the top through placement on the slice's abstract, then its constraints on it
top-ci: top-early
