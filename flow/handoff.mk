FLOW_HOME ?= /opt/orfs/flow
HANDOFF := build/handoff
HANDOFF_CPUS ?= 0
HANDOFF_THREADS ?= 1
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
# The timing models are delivered in func alone, as the slice's views stage writes them too. In shift
# OpenSTA stops the clock at every clock gate whose test enable is held at 1, so write_timing_model
# would leave out every gated register's arcs. Shift is timed from the netlists, SPEF and shift SDC.
HANDOFF_MODEL_MODE := func
HANDOFF_COMMIT := $(shell git describe --always --dirty 2>/dev/null)

# the run that made the databases, for the manifest (HANDOFF_RUN, or HANDOFF_RUN_<level> for one level)
HANDOFF_RUN ?=

# The ECO revisions come from flow/eco.mk, and each joins the hand-off once its final database exists.
HANDOFF_ECO := $(foreach level,afu_slice_eco afu_top_eco,$(if $(wildcard build/$(level)/final.odb),$(level)))
HANDOFF_LEVELS ?= afu_slice afu_top $(HANDOFF_ECO)

# A present input is named by its absolute path, which no rule of the flow matches, so make compares
# its time but never rebuilds it. A missing one keeps its build path and is made by its level's flow.
handoff_input = $(if $(wildcard $(1)),$(abspath $(1)),$(1))
handoff_design = $(if $(filter afu_slice%,$(1)),afu_slice,afu_top)
handoff_slice_views = build/$(patsubst afu_top%,afu_slice%,$(1))/abstract
handoff_signoff = build/signoff/$(1)
handoff_files = $(2).odb $(2).gds $(2).lef $(2).v $(2)_physical.v $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib $(2)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(2)_$(mode).sdc)

HANDOFF_SESSION = set -o pipefail; mkdir -p $(HANDOFF)/logs; \
	FLOW_HOME=$(FLOW_HOME) $(2) taskset -c $(HANDOFF_CPUS) openroad -exit -no_init -threads $(HANDOFF_THREADS) $(3) \
	> $(HANDOFF)/logs/$(1).log 2>&1 || { tail -n 30 $(HANDOFF)/logs/$(1).log; rm -f $$@ $(4); exit 1; }

.PHONY: handoff

handoff: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/MANIFEST)
	@echo "handoff: $(strip $(HANDOFF_LEVELS)) in $(HANDOFF)$(if $(HANDOFF_ECO),, (no ECO revision: build/afu_slice_eco/final.odb and build/afu_top_eco/final.odb do not exist))"

# sign-off extracts each corner's parasitics, and the hand-off takes them from there rather than run it
build/signoff/%.spef:
	@echo "handoff: $@ is missing; the level's sign-off run writes it"; exit 1

# the slice's timing views are written by its own views stage, which the ECO revision shares
build/afu_slice_eco/abstract/afu_slice.lef: $(call handoff_input,build/afu_slice_eco/final.odb) \
		$(call handoff_input,build/afu_slice_eco/final.spef) flow/slice/views.tcl constraints/afu_slice.sdc
	$(foreach corner,SS FF TT,export VIEW_CORNER=$(corner); $(call HANDOFF_SESSION,afu_slice_eco_views_$(corner),DESIGN_BUILD=$(abspath build/afu_slice_eco) VIEW_BASE_LEF=$(abspath build/afu_slice/abstract/afu_slice.lef),flow/slice/views.tcl);)

define HANDOFF_LEVEL
$(HANDOFF)/$(1)/$(2).odb: $(call handoff_input,build/$(1)/final.odb)
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(2).gds: $(call handoff_input,build/$(1)/final.gds)
	mkdir -p $$(@D)
	cp $$< $$@

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/$(2)_$(corner).spef: $(call handoff_input,$(call handoff_signoff,$(1))/parasitics/$(corner).spef)
	mkdir -p $$(@D)
	cp $$< $$@
)

$(HANDOFF)/$(1)/$(2).v: $(call handoff_input,build/$(1)/final.odb) flow/handoff/netlists.tcl
	mkdir -p $$(@D)
	$(call HANDOFF_SESSION,$(1)_netlists,HANDOFF_DATABASE=$$< HANDOFF_NETLIST=$$@ HANDOFF_PHYSICAL_NETLIST=$(HANDOFF)/$(1)/$(2)_physical.v,flow/handoff/netlists.tcl,$(HANDOFF)/$(1)/$(2)_physical.v)
$(HANDOFF)/$(1)/$(2)_physical.v: $(HANDOFF)/$(1)/$(2).v

$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF)/$(1)/$(2)_$(mode).sdc: $(call handoff_input,build/$(1)/final.odb) $(HANDOFF)/$(1)/$(2)_SS.spef \
		$(if $(filter afu_top%,$(1)),$(call handoff_input,$(call handoff_slice_views,$(1))/afu_slice.lef)) \
		flow/handoff/constraints.tcl flow/handoff/libraries.tcl constraints/$(2).sdc
	$(call HANDOFF_SESSION,$(1)_sdc_$(mode),SIGNOFF_MODE=$(mode) HANDOFF_CORNER=SS HANDOFF_DESIGN=$(2) HANDOFF_DATABASE=$$< HANDOFF_SPEF=$(HANDOFF)/$(1)/$(2)_SS.spef HANDOFF_SDC=$$@ HANDOFF_SLICE_VIEWS=$(call handoff_slice_views,$(1)),flow/handoff/constraints.tcl)
)

$(HANDOFF)/$(1)/MANIFEST: $(addprefix $(HANDOFF)/$(1)/,$(call handoff_files,$(1),$(2))) flow/handoff/manifest.py
	python3 flow/handoff/manifest.py $(HANDOFF)/$(1) --level $(1) --commit $(HANDOFF_COMMIT) \
		--run "$$(or $$(HANDOFF_RUN_$(1)),$$(HANDOFF_RUN))" \
		--expect $(call handoff_files,$(1),$(2)) \
		--source build/$(1)/final.odb build/$(1)/final.gds \
		$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_signoff,$(1))/parasitics/$(corner).spef) \
		$(if $(filter afu_top%,$(1)),$(call handoff_slice_views,$(1))) \
		--note "$(if $(filter %_eco,$(1)),ECO revision of $(2),base revision of $(2); the ECO revisions afu_slice_eco and afu_top_eco join once flow/eco.mk has built their final databases)" \
		--liberty-mode $(HANDOFF_MODEL_MODE) --sdc-modes $(HANDOFF_MODES) \
		--note "Liberty one corner a session, from the constraints without set_driving_cell; shift is timed from the netlist, SPEF and shift SDC" \
		--note "SDC as sign-off reads it in each mode, port budgets against the mean clock arrival at SS" \
		--note "SPEF from the sign-off run; ASAP7 has one set of extraction rules, so the corners hold the same extraction"
endef

# slice levels: views from the slice's views stage
define HANDOFF_SLICE_VIEWS
$(HANDOFF)/$(1)/afu_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/afu_slice_$(corner).lib) &: \
		$(call handoff_input,build/$(1)/abstract/afu_slice.lef)
	mkdir -p $(HANDOFF)/$(1)
	cp build/$(1)/abstract/afu_slice.lef $(foreach corner,$(HANDOFF_CORNERS),build/$(1)/abstract/afu_slice_$(corner).lib) $(HANDOFF)/$(1)/
endef

# top levels: one session a corner in the models' mode on the slice views of the same revision;
# TT also writes the LEF
define HANDOFF_TOP_VIEWS
$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/afu_top_$(corner).lib: $(call handoff_input,build/$(1)/final.odb) $(HANDOFF)/$(1)/afu_top_$(corner).spef \
		$(call handoff_input,$(call handoff_slice_views,$(1))/afu_slice.lef) \
		flow/handoff/top_views.tcl flow/handoff/libraries.tcl constraints/afu_top.sdc
	$(call HANDOFF_SESSION,$(1)_views_$(corner),SIGNOFF_MODE=$(HANDOFF_MODEL_MODE) HANDOFF_CORNER=$(corner) HANDOFF_DATABASE=$$< HANDOFF_SPEF=$(HANDOFF)/$(1)/afu_top_$(corner).spef HANDOFF_OUT=$(HANDOFF)/$(1) HANDOFF_SLICE_VIEWS=$(call handoff_slice_views,$(1)),flow/handoff/top_views.tcl)
)
$(HANDOFF)/$(1)/afu_top.lef: $(HANDOFF)/$(1)/afu_top_TT.lib
endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call HANDOFF_LEVEL,$(level),$(call handoff_design,$(level)))))
$(foreach level,$(filter afu_slice%,$(HANDOFF_LEVELS)),$(eval $(call HANDOFF_SLICE_VIEWS,$(level))))
$(foreach level,$(filter afu_top%,$(HANDOFF_LEVELS)),$(eval $(call HANDOFF_TOP_VIEWS,$(level))))

# the top's cells by unit, synthesized and routed; the routed count reads the hand-off's netlist of the final database
CELLS_SYNTHESIZED ?= build/afu_top/synth.v
CELLS_LIBERTY := $(foreach flavour,LVT RVT SLVT,$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_, \
	AO_$(flavour)_SS_nldm_211120.lib.gz INVBUF_$(flavour)_SS_nldm_220122.lib.gz OA_$(flavour)_SS_nldm_211120.lib.gz \
	SIMPLE_$(flavour)_SS_nldm_211120.lib.gz SEQ_$(flavour)_SS_nldm_220123.lib))

.PHONY: cells-by-unit
cells-by-unit: $(call handoff_input,$(CELLS_SYNTHESIZED)) $(HANDOFF)/afu_top/afu_top.v $(call handoff_input,build/afu_slice/abstract/afu_slice.lef)
	taskset -c $(HANDOFF_CPUS) python3 flow/handoff/cells_by_unit.py --liberty $(CELLS_LIBERTY) --lef build/afu_slice/abstract/afu_slice.lef \
		synthesized=$(CELLS_SYNTHESIZED) routed=$(HANDOFF)/afu_top/afu_top.v
