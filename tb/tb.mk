# ============================================================================
# tb.mk : build and run the top-level testbench
# ============================================================================

# Expanded at once, because the fragments included after this one change
# MAKEFILE_LIST, and the bench would then build and run under tests/.
PROJECT_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME     ?= /opt/orfs/flow
VERILATOR     ?= verilator
TB_BUILD      ?= $(PROJECT_ROOT)/build/tb/obj
TB_LOGS       ?= $(PROJECT_ROOT)/build/tb/logs
CORE_PERIOD   ?= 0.943
TB_JOBS       ?= 4

# ============================================================================
# Sources
# ============================================================================
# The RTL list has its own name because flow.mk sets RTL_FILES later, in
# sorted order, and that definition would replace this one.
TB_RTL_FILES  := $(PROJECT_ROOT)/rtl/slice/elm_slice_pkg.sv \
                 $(filter-out %_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                 $(filter-out %_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/slice/*.sv)) \
                 $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv) \
                 $(wildcard $(PROJECT_ROOT)/rtl/models/*.sv)
CELL_MODELS   := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# The drain tap reads a signal inside the design. It is built here only and
# stays out of the bench list in design.json, because the flattened top
# netlist has no drain instance.
TB_FILES      := $(PROJECT_ROOT)/tb/elm_ref_model.sv \
                 $(PROJECT_ROOT)/tb/elm_stimulus.sv \
                 $(PROJECT_ROOT)/tb/birzai_elm_tb.sv \
                 $(PROJECT_ROOT)/tb/elm_drain_tap.sv

# ============================================================================
# Runs, one per line of plusargs
# ============================================================================
TB_RUNS       := workload:+test=workload+seed=1 \
                 contention:+test=contention+seed=2 \
                 fill:+test=fill+seed=3 \
                 drain:+test=drain+seed=4 \
                 limit:+test=limit+seed=5 \
                 update_stall:+test=update_stall+seed=6 \
                 reset_core:+test=reset_core+seed=7 \
                 reset_ring:+test=reset_ring+seed=8 \
                 reset_both:+test=reset_both+seed=9 \
                 ring:+test=ring+seed=10 \
                 eight_markers:+test=eight_markers+seed=11 \
                 drain_eight:+test=drain_eight+seed=11 \
                 reset_ring_phase:+test=reset_ring_phase+seed=12

TB_BINARY     := $(TB_BUILD)/Vbirzai_elm_tb

.PHONY: bench bench-build

bench-build: $(TB_BINARY)

$(TB_BINARY): $(TB_RTL_FILES) $(TB_FILES)
	mkdir -p $(TB_BUILD)
	$(VERILATOR) --binary --timing -j $(TB_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module birzai_elm_tb --Mdir $(TB_BUILD) \
	  $(TB_RTL_FILES) $(CELL_MODELS) $(TB_FILES) > $(TB_BUILD)/verilator.log 2>&1 \
	  || (tail -40 $(TB_BUILD)/verilator.log; exit 1)

# The plusargs of a run are joined by '+' in TB_RUNS and split again here.
bench: $(TB_BINARY)
	mkdir -p $(TB_LOGS)
	@start=$$(date +%s.%N); \
	for run in $(TB_RUNS); do \
	  name=$${run%%:*}; args=$$(echo "$${run#*:}" | sed 's/+/ +/g'); \
	  t0=$$(date +%s.%N); \
	  (cd $(PROJECT_ROOT) && $(TB_BINARY) $$args +period_ns=$(CORE_PERIOD)) > $(TB_LOGS)/$$name.log 2>&1; \
	  t1=$$(date +%s.%N); \
	  printf '%-16s %-10s %5.1f s  %s\n' $$name "$$(grep '^BENCH' $(TB_LOGS)/$$name.log | tail -1)" \
	    $$(echo "$$t1 - $$t0" | bc) "$$(grep '^FIGURE' $(TB_LOGS)/$$name.log | cut -d' ' -f2- | tr '\n' ' ')"; \
	done; \
	end=$$(date +%s.%N); printf 'total %.1f s\n' $$(echo "$$end - $$start" | bc)
