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

# the patch placed on the base revision's final database, then only its nets routed
eco-slice: $(ECO_SLICE_BUILD)/8_eco.odb
$(ECO_SLICE_BUILD)/8_eco_placed.odb: $(ECO_BASE)/final.odb eco/slice_eco.tcl $(SLICE_COMMON)
	export ECO_START=$(abspath $(ECO_BASE))/final.odb; $(call ECO_RUN,8_eco,eco/slice_eco.tcl)

# The changed nets are routed in sessions of their own on the DEF, with every other net held, and
# their wires are then copied into the database.
ECO_ROUTE_SCRIPTS := eco/route_open.tcl eco/route_held.tcl eco/route_splice.tcl eco/wire_copy.tcl
$(ECO_SLICE_BUILD)/8_eco.odb: $(ECO_SLICE_BUILD)/8_eco_placed.odb $(ECO_ROUTE_SCRIPTS) $(SLICE_COMMON)
	$(call ECO_RUN,8_eco_open,eco/route_open.tcl)
	for group in $$(awk '{print $$NF}' $(ECO_SLICE_BUILD)/8_eco_nets.txt | sort -nu); do \
		export ECO_GROUP=$$group; $(call ECO_RUN,8_eco_route_$$group,eco/route_held.tcl); done
	$(call ECO_RUN,8_eco_splice,eco/route_splice.tcl)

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

# The top's revision: the register block's change placed on the base top's final database, the
# touched nets routed as for the slice, then the top's own final stage.
TOP_ECO_BASE ?= build/afu_top
TOP_ECO_BUILD := build/afu_top_eco
TOP_ECO_SLICE_VIEWS ?= $(TOP_SLICE_VIEWS)
TOP_ECO_ENV = TOP_BUILD=$(abspath $(TOP_ECO_BUILD)) TOP_SLICE_VIEWS=$(TOP_ECO_SLICE_VIEWS) FLOW_HOME=$(FLOW_HOME) \
	QT_QPA_PLATFORM=offscreen ECO_LEVEL=top
TOP_ECO_RUN = set -o pipefail; mkdir -p $(TOP_ECO_BUILD)/logs; \
	$(TOP_ECO_ENV) taskset -c $(FLOW_CPUS) openroad -exit -no_init -threads $(FLOW_THREADS) $(2) \
	> $(TOP_ECO_BUILD)/logs/$(1).log 2>&1 || { tail -n 30 $(TOP_ECO_BUILD)/logs/$(1).log; exit 1; }

.PHONY: eco-top eco-top-final

eco-top: $(TOP_ECO_BUILD)/route.odb
$(TOP_ECO_BUILD)/8_eco_placed.odb: $(TOP_ECO_BASE)/final.odb eco/top_eco.tcl $(TOP_COMMON)
	export ECO_START=$(abspath $(TOP_ECO_BASE))/final.odb; $(call TOP_ECO_RUN,8_eco,eco/top_eco.tcl)

# the top's final stage reads route.odb
$(TOP_ECO_BUILD)/route.odb: $(TOP_ECO_BUILD)/8_eco_placed.odb $(ECO_ROUTE_SCRIPTS) $(TOP_COMMON)
	$(call TOP_ECO_RUN,8_eco_open,eco/route_open.tcl)
	for group in $$(awk '{print $$NF}' $(TOP_ECO_BUILD)/8_eco_nets.txt | sort -nu); do \
		export ECO_GROUP=$$group; $(call TOP_ECO_RUN,8_eco_route_$$group,eco/route_held.tcl); done
	$(call TOP_ECO_RUN,8_eco_splice,eco/route_splice.tcl)
	cp -p $(TOP_ECO_BUILD)/8_eco.odb $@

eco-top-final: $(TOP_ECO_BUILD)/final.odb
$(TOP_ECO_BUILD)/final.odb: $(TOP_ECO_BUILD)/route.odb flow/top/final.tcl $(TOP_COMMON)
	$(call TOP_ECO_RUN,final,flow/top/final.tcl)
