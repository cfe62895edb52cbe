ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)

# the base revision's routed slice, which the ECO starts from
ECO_BASE ?= build/afu_slice
ECO_SLICE_BUILD := build/afu_slice_eco
ECO_SLICE_ORFS := $(abspath $(ECO_SLICE_BUILD))/orfs
ECO_SLICE_SYNTH_OUT := $(ECO_SLICE_ORFS)/results/asap7/afu_slice/base/1_2_yosys.v
ECO_RUN = set -o pipefail; mkdir -p $(ECO_SLICE_BUILD)/logs; \
	DESIGN_BUILD=$(abspath $(ECO_SLICE_BUILD)) taskset -c $(FLOW_CPUS) openroad -exit -no_init -threads $(FLOW_THREADS) $(2) \
	> $(ECO_SLICE_BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(ECO_SLICE_BUILD)/logs/$(1).log; exit 1; }

.PHONY: eco-src eco-slice-synth eco-slice eco-slice-final eco-slice-signoff eco-slice-checks

# The rate-check revision's sources: the committed tree with the patches applied, the RTL patch
# first. Only files that differ are copied over, so later stages see unchanged time stamps.
eco-src: $(ECO_PATCHES)
	rm -rf $(ECO_BUILD)/src.new
	mkdir -p $(ECO_BUILD)/src.new
	git archive HEAD | tar -x -C $(ECO_BUILD)/src.new
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_BUILD)/src.new < $$patch || exit 1; done
	@test -f eco/bench.patch || echo "eco-src: no eco/bench.patch, so the copy holds the bench and model of revision A"
	mkdir -p $(ECO_SRC)
	rsync -rc --delete $(ECO_BUILD)/src.new/ $(ECO_SRC)/
	rm -rf $(ECO_BUILD)/src.new

# the patched RTL synthesized with the slice's own settings, which equivalence compares the ECO with
eco-slice-synth: $(ECO_SLICE_BUILD)/1_synth.v
$(ECO_SLICE_BUILD)/1_synth.v: eco-src
	mkdir -p $(ECO_SLICE_BUILD)
	taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(abspath $(ECO_SRC))/flow/slice/config.mk WORK_HOME=$(ECO_SLICE_ORFS) NUM_CORES=$(FLOW_THREADS) \
		$(ECO_SLICE_SYNTH_OUT)
	cmp -s $(ECO_SLICE_SYNTH_OUT) $@ || cp -p $(ECO_SLICE_SYNTH_OUT) $@

# The patch is placed on the base revision's final database, its nets repaired for slew, and the
# block routed again, in one round of the incremental global route. The slice's own repair on the
# extracted route then follows, as in the base flow.
ECO_ROUND := eco/round_begin.tcl eco/round_end.tcl
eco-slice: $(ECO_SLICE_BUILD)/8_eco.odb
$(ECO_SLICE_BUILD)/7_route.odb: $(ECO_BASE)/final.odb eco/slice_eco.tcl $(ECO_ROUND) $(SLICE_COMMON)
	export ECO_START=$(abspath $(ECO_BASE))/final.odb; $(call ECO_RUN,8_eco,eco/slice_eco.tcl)

$(ECO_SLICE_BUILD)/7_route.spef: $(ECO_SLICE_BUILD)/7_route.odb flow/slice/parasitics.tcl $(SLICE_COMMON)
	$(call ECO_RUN,8_parasitics,flow/slice/parasitics.tcl)

$(ECO_SLICE_BUILD)/8_eco.odb: $(ECO_SLICE_BUILD)/7_route.odb $(ECO_SLICE_BUILD)/7_route.spef flow/slice/eco.tcl \
		flow/common/eco_repair.tcl $(SLICE_COMMON)
	$(call ECO_RUN,8_repair,flow/slice/eco.tcl)

eco-slice-final: $(ECO_SLICE_BUILD)/final.gds
$(ECO_SLICE_BUILD)/final.odb: $(ECO_SLICE_BUILD)/8_eco.odb flow/slice/final.tcl $(SLICE_COMMON)
	export QT_QPA_PLATFORM=offscreen; $(call ECO_RUN,9_final,flow/slice/final.tcl)

$(ECO_SLICE_BUILD)/final.gds: $(ECO_SLICE_BUILD)/final.odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(SLICE_PLATFORM)/KLayout/asap7.lyt \
		--output $(ECO_SLICE_BUILD)/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(abspath $(ECO_SLICE_BUILD))
	set -o pipefail; GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen taskset -c $(FLOW_CPUS) klayout -zz \
		-rd design_name=afu_slice -rd in_def=$(ECO_SLICE_BUILD)/final.def -rd in_files="$(SLICE_CELL_GDS)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(ECO_SLICE_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(ECO_SLICE_BUILD)/logs/9_gds.log 2>&1 \
		|| { tail -n 30 $(ECO_SLICE_BUILD)/logs/9_gds.log; rm -f $@; exit 1; }

eco-slice-signoff: $(ECO_SLICE_BUILD)/final.gds $(ECO_SLICE_BUILD)/1_synth.v
	taskset -c $(FLOW_CPUS) signoff run signoff/afu_slice_eco.toml -j $(FLOW_THREADS) -D base=$(ECO_BASE) \
		--out build/signoff/afu_slice_eco

# the project's own checks that the ECO revision must keep: scan shift and the compare and
# resolve margins
eco-slice-checks:
	status=0; \
	$(MAKE) checks-scan-slice CHECKS_SLICE_DB=$(ECO_SLICE_BUILD)/final.odb || status=1; \
	$(MAKE) checks-margin CHECKS_SLICE_DB=$(ECO_SLICE_BUILD)/final.odb \
		FLAT_SLICE_SPEF=$(abspath $(ECO_SLICE_BUILD))/final.spef || status=1; \
	exit $$status

# the ECO slice's abstract and timing views, written by the slice's views stage
.PHONY: eco-slice-views
eco-slice-views: build/afu_slice_eco/abstract/afu_slice.lef

# The top's revision: the register block's change placed on the base top's final database and routed
# in one round as for the slice, then the top's own final stage. The top holds ECO slices, so their
# views and GDS stand in for the base slice's.
TOP_ECO_BASE ?= build/afu_top
TOP_ECO_BUILD := build/afu_top_eco
TOP_ECO_SLICE_VIEWS ?= $(ECO_SLICE_BUILD)/abstract
TOP_ECO_SLICE_GDS ?= $(ECO_SLICE_BUILD)/final.gds
TOP_ECO_ENV = TOP_BUILD=$(abspath $(TOP_ECO_BUILD)) TOP_SLICE_VIEWS=$(abspath $(TOP_ECO_SLICE_VIEWS)) FLOW_HOME=$(FLOW_HOME) \
	QT_QPA_PLATFORM=offscreen
TOP_ECO_RUN = set -o pipefail; mkdir -p $(TOP_ECO_BUILD)/logs; \
	$(TOP_ECO_ENV) taskset -c $(FLOW_CPUS) openroad -exit -no_init -threads $(FLOW_THREADS) $(2) \
	> $(TOP_ECO_BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(TOP_ECO_BUILD)/logs/$(1).log; exit 1; }
TOP_ECO_SYNTH_OUT := $(abspath $(TOP_ECO_BUILD))/orfs/results/asap7/afu_top/base/1_2_yosys.v

.PHONY: eco-top-synth eco-top eco-top-final eco-top-signoff

# the patched RTL synthesized with the top's own settings, which equivalence compares the ECO with
eco-top-synth: $(TOP_ECO_BUILD)/synth.v
$(TOP_ECO_BUILD)/synth.v: eco-src $(TOP_ECO_SLICE_VIEWS)/afu_slice.lef
	mkdir -p $(TOP_ECO_BUILD)
	taskset -c $(FLOW_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(abspath $(ECO_SRC))/flow/top/config.mk WORK_HOME=$(abspath $(TOP_ECO_BUILD))/orfs \
		NUM_CORES=$(FLOW_THREADS) TOP_SLICE_VIEWS=$(abspath $(TOP_ECO_SLICE_VIEWS)) $(TOP_ECO_SYNTH_OUT)
	cmp -s $(TOP_ECO_SYNTH_OUT) $@ || cp -p $(TOP_ECO_SYNTH_OUT) $@

# The round, then the top's own repair by flavour swaps alone, so that the routed port wires stay.
# The final stage reads eco.odb.
eco-top: $(TOP_ECO_BUILD)/eco.odb
$(TOP_ECO_BUILD)/route.odb: $(TOP_ECO_BASE)/final.odb $(TOP_ECO_SLICE_VIEWS)/afu_slice.lef eco/top_eco.tcl $(ECO_ROUND) $(TOP_COMMON)
	export ECO_START=$(abspath $(TOP_ECO_BASE))/final.odb; $(call TOP_ECO_RUN,route,eco/top_eco.tcl)

$(TOP_ECO_BUILD)/route.spef: $(TOP_ECO_BUILD)/route.odb flow/top/parasitics.tcl $(TOP_COMMON)
	$(call TOP_ECO_RUN,parasitics,flow/top/parasitics.tcl)

$(TOP_ECO_BUILD)/eco.odb: $(TOP_ECO_BUILD)/route.odb $(TOP_ECO_BUILD)/route.spef flow/top/eco.tcl flow/common/eco_repair.tcl $(TOP_COMMON)
	export ECO_NEW_CELLS=0; $(call TOP_ECO_RUN,eco,flow/top/eco.tcl)

eco-top-final: $(TOP_ECO_BUILD)/final.gds
$(TOP_ECO_BUILD)/final.odb: $(TOP_ECO_BUILD)/eco.odb flow/top/final.tcl $(TOP_COMMON)
	$(call TOP_ECO_RUN,final,flow/top/final.tcl)

TOP_ECO_LEFS := $(filter-out %/afu_slice.lef,$(TOP_LEFS)) $(abspath $(TOP_ECO_SLICE_VIEWS))/afu_slice.lef
TOP_ECO_GDS_IN := $(filter-out %/afu_slice/final.gds,$(TOP_GDS_IN)) $(abspath $(TOP_ECO_SLICE_GDS))

$(TOP_ECO_BUILD)/final.gds: $(TOP_ECO_BUILD)/final.odb $(TOP_ECO_SLICE_GDS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
		--output $(TOP_ECO_BUILD)/klayout.lyt --lef-files $(TOP_ECO_LEFS) --reference-dir $(abspath $(TOP_ECO_BUILD))
	set -o pipefail; GDS_ALLOW_EMPTY='fake.*' QT_QPA_PLATFORM=offscreen taskset -c $(FLOW_CPUS) klayout -zz \
		-rd design_name=afu_top -rd in_def=$(TOP_ECO_BUILD)/final.def -rd in_files="$(TOP_ECO_GDS_IN)" \
		-rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP_ECO_BUILD)/klayout.lyt -rd layer_map="" \
		-r $(FLOW_HOME)/util/def2stream.py > $(TOP_ECO_BUILD)/logs/final_gds.log 2>&1 \
		|| { tail -n 30 $(TOP_ECO_BUILD)/logs/final_gds.log; rm -f $@; exit 1; }

# SIGNOFF_ONLY limits the run to some checks, for example everything but drc first
eco-top-signoff: $(TOP_ECO_BUILD)/final.gds $(TOP_ECO_BUILD)/synth.v
	taskset -c $(FLOW_CPUS) signoff run signoff/afu_top_eco.toml -j $(FLOW_THREADS) -D base=$(TOP_ECO_BASE) \
		-D slice_views=$(abspath $(TOP_ECO_SLICE_VIEWS)) $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY)) --out build/signoff/afu_top_eco
