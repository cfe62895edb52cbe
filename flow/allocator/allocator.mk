ALLOCATOR_BUILD := build/allocator
ALLOCATOR_CPUS ?= 0

.PHONY: allocator-timing

# The allocator alone and its reference copy of the proof, each synthesized as ORFS does at SS and
# timed at ideal clocks. The reference is the allocator before its claim path was shortened.
allocator-timing:
	@mkdir -p $(ALLOCATOR_BUILD)
	@for design in afu_allocator:rtl/top/afu_allocator.sv afu_allocator_reference:tests/cases/allocator/afu_allocator_reference.sv; do \
	  top=$${design%%:*}; \
	  TOP=$$top FILES="rtl/lib/afu_clock_gate.sv $${design#*:} tests/cases/allocator_timing/afu_top.sv" CONSTR=flow/allocator/abc.constr \
	    OUT=$(ALLOCATOR_BUILD)/$$top FLOW_HOME=$(FLOW_HOME) taskset -c $(ALLOCATOR_CPUS) yosys -c flow/allocator/synth.tcl > $(ALLOCATOR_BUILD)/$$top.synth.log 2>&1 \
	    || { tail -n 20 $(ALLOCATOR_BUILD)/$$top.synth.log; exit 1; }; \
	  NETLIST=$(ALLOCATOR_BUILD)/$$top.v TOP=$$top FLOW_HOME=$(FLOW_HOME) taskset -c $(ALLOCATOR_CPUS) sta -no_splash -exit flow/allocator/timing.tcl \
	    2>&1 | grep -v '^Warning 1212' > $(ALLOCATOR_BUILD)/$$top.timing; \
	  echo "$$top: $$(grep -o '^ *[0-9]* *[0-9.E+]* cells' $(ALLOCATOR_BUILD)/$$top.stat | head -n 1 | awk '{print $$1}') cells"; \
	  grep -E '^(from|register|input)' $(ALLOCATOR_BUILD)/$$top.timing; \
	done
