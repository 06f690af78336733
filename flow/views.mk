# ============================================================================
# views.mk : hand-off views of both levels and their checks
# ============================================================================

VIEW_LEVELS   := elm_slice birzai_elm
VIEW_CORNERS  := slow typical fast
VIEW_MODES    := func shift
FINAL_FILES   := $(foreach level,$(VIEW_LEVELS),$(foreach kind,odb def v spef gds,build/$(level)/6_final.$(kind)))
VIEW_OPENROAD  = openroad -no_init -no_splash -threads $(THREADS) -exit

# The view sessions pin their own thread count from THREADS
export THREADS

TOP_VIEWS = build/birzai_elm/views/birzai_elm.lef build/birzai_elm/views/birzai_elm.v \
            $(foreach corner,$(VIEW_CORNERS),build/birzai_elm/views/birzai_elm_$(corner).lib)

HANDOFF_VIEWS = $(SLICE_VIEWS) $(TOP_VIEWS) build/birzai_elm/views/flat.done \
    $(foreach level,$(VIEW_LEVELS),build/$(level)/views/$(level).gds build/$(level)/views/grade.tcl \
        build/$(level)/views/constraints.done \
        $(foreach corner,$(VIEW_CORNERS),build/$(level)/views/$(level)_$(corner).spef))

# Copies of the project's SDCs, which earlier views held
OLD_VIEW_SDC = $(foreach level,$(VIEW_LEVELS),$(foreach mode,$(VIEW_MODES),build/$(level)/views/$(level)_$(mode).sdc))

.PHONY: views handoff-views check-views

# ============================================================================
# Views from the final databases
# ============================================================================

# Make takes the final files and every stage's sum and database as they
# are (-o), so that a changed flow input never starts a flow stage from
# here. Make still walks the prerequisites of a file given by -o, so the
# final files alone let it start the slice's stages again. The rules below
# follow the final files through sums of their content, as the stages do.
STAGE_FILES = $(foreach level,$(VIEW_LEVELS),build/$(level)/1_synth.v \
                  $(foreach stage,$(STAGES),build/$(level)/$(stage).sum build/$(level)/$(stage).odb))

views:
	@for file in $(FINAL_FILES); do \
	    [ -f $$file ] || { echo "views: no $$file, which make gds builds"; exit 1; }; \
	done
	@mkdir -p $(foreach level,$(VIEW_LEVELS),build/$(level)/logs)
	@rm -f $(OLD_VIEW_SDC)
	@$(MAKE) --no-print-directory VIEW_SOURCE=6_final $(addprefix -o ,$(FINAL_FILES) $(STAGE_FILES)) handoff-views

handoff-views: $(HANDOFF_VIEWS)

build/%/views/final.sum: FORCE
	@mkdir -p $(@D)
	@sha256sum build/$*/6_final.gds build/$*/6_final.spef > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The top's model is written with the slice's model of the same corner.
build/birzai_elm/views/views.sum: $(SLICE_VIEWS) FORCE
	@mkdir -p $(@D) build/birzai_elm/logs
	@sha256sum flow/views.tcl flow/open.tcl flow/platform.tcl flow/birzai_elm.tcl \
	    constraints/birzai_elm_func.sdc constraints/grade.tcl \
	    build/birzai_elm/6_final.odb build/birzai_elm/6_final.spef $(SLICE_VIEWS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_VIEWS) &: build/birzai_elm/views/views.sum
	@echo "=== views birzai_elm"
	@for corner in $(VIEW_CORNERS); do \
	    DESIGN=birzai_elm VIEW_CORNER=$$corner $(VIEW_OPENROAD) flow/views.tcl \
	        > build/birzai_elm/logs/views_$$corner.log 2>&1 || \
	        { tail -n 40 build/birzai_elm/logs/views_$$corner.log; exit 1; }; \
	done

# ASAP7 has one extraction rule set (rcx_patterns.rules), so the SPEF of
# every corner is the final extraction under the corner's name.
define level_copies
build/$(1)/views/$(1).gds: build/$(1)/views/final.sum
	cp -f build/$(1)/6_final.gds $$@

build/$(1)/views/$(1)_%.spef: build/$(1)/views/final.sum
	cp -f build/$(1)/6_final.spef $$@

build/$(1)/views/grade.tcl: constraints/grade.tcl
	@mkdir -p $$(@D)
	cp -f $$< $$@
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call level_copies,$(level))))

# ============================================================================
# Hand-off constraints
# ============================================================================

# Each level's SDC of each mode is read as the flow reads it, on the final
# database at one corner, and written out with every port delay resolved
# to a number (flow/views_sdc.tcl).
build/%/views/constraints.sum: build/%/views/final.sum FORCE
	@sha256sum flow/views_sdc.tcl flow/open.tcl flow/platform.tcl flow/$*.tcl \
	    constraints/$*_func.sdc constraints/$*_shift.sdc constraints/grade.tcl \
	    build/$*/6_final.odb build/$*/6_final.spef $(if $(filter birzai_elm,$*),$(SLICE_VIEWS)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/birzai_elm/views/constraints.sum: $(SLICE_VIEWS)

build/%/views/constraints.done: build/%/views/constraints.sum
	@echo "=== constraints $*"
	@for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	    DESIGN=$* VIEW_PART=block VIEW_MODE=$$mode VIEW_CORNER=$$corner $(VIEW_OPENROAD) flow/views_sdc.tcl \
	        > build/$*/logs/views_sdc_$${mode}_$${corner}.log 2>&1 || \
	        { tail -n 40 build/$*/logs/views_sdc_$${mode}_$${corner}.log; exit 1; }; \
	done; done
	@touch $@

# The slices' exceptions for a flat run of the top, by mode
build/birzai_elm/views/flat.sum: $(SLICE_VIEWS) $(TOP_VIEWS) FORCE
	@sha256sum flow/views_sdc.tcl flow/platform.tcl scripts/check_session.tcl constraints/grade.tcl \
	    $(foreach level,$(VIEW_LEVELS),build/$(level)/views/$(level).v \
	        $(foreach mode,$(VIEW_MODES),constraints/$(level)_$(mode).sdc)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

build/birzai_elm/views/flat.done: build/birzai_elm/views/flat.sum
	@echo "=== flat constraints birzai_elm"
	@for mode in $(VIEW_MODES); do \
	    VIEW_PART=flat VIEW_MODE=$$mode $(CHECK_STA) flow/views_sdc.tcl \
	        > build/birzai_elm/logs/views_flat_$$mode.log 2>&1 || \
	        { tail -n 40 build/birzai_elm/logs/views_flat_$$mode.log; exit 1; }; \
	done
	@touch $@

# ============================================================================
# View checks
# ============================================================================

# Each view is read back once by the tool that uses it, from a copy of the
# views folders outside the checkout, and each level's model is held to
# the level's own timing at each corner. SLICE_MODEL and TOP_MODEL name
# other model files (%s for the corner), and VIEW_CHECK_LEVELS and
# VIEW_CHECK_CORNERS fewer comparisons. The flat runs read both levels'
# views as one design, by mode and corner.
SLICE_MODEL        ?= build/elm_slice/views/elm_slice_%s.lib
TOP_MODEL          ?= build/birzai_elm/views/birzai_elm_%s.lib
VIEW_CHECK_LEVELS  ?= $(VIEW_LEVELS)
VIEW_CHECK_CORNERS ?= $(VIEW_CORNERS)
VIEW_FLAT_RUNS     ?= func:slow func:fast shift:slow

check-views: views
	@status=0; copy=$$(mktemp -d $(TMPDIR)/birzai_views.XXXXXX) || exit 1; \
	for level in $(VIEW_LEVELS); do \
	    cp -rl build/$$level/views $$copy/$$level 2>/dev/null || cp -r build/$$level/views $$copy/$$level; \
	done; \
	for level in $(VIEW_LEVELS); do \
	    $(call check_session,views_gds_$${level},LEVEL=$$level klayout -b -r scripts/read_gds.py); \
	    $(call check_session,views_abstract_$${level},VIEWS_DIR=$$copy DESIGN=$$level PART=abstract $(VIEW_OPENROAD) scripts/read_views.tcl); \
	    for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	        $(call check_session,views_timing_$${level}_$${mode}_$${corner},VIEWS_DIR=$$copy DESIGN=$$level PART=timing CORNER=$$corner MODE=$$mode $(VIEW_OPENROAD) scripts/read_views.tcl); \
	    done; done; \
	done; \
	for run in $(VIEW_FLAT_RUNS); do \
	    mode=$${run%:*}; corner=$${run#*:}; \
	    $(call check_session,views_flat_$${mode}_$${corner},VIEWS_DIR=$$copy PART=flat CORNER=$$corner MODE=$$mode $(CHECK_STA) scripts/read_views.tcl); \
	done; \
	rm -rf $$copy; \
	for level in $(VIEW_CHECK_LEVELS); do \
	    model='$(SLICE_MODEL)'; [ $$level = elm_slice ] || model='$(TOP_MODEL)'; \
	    for corner in $(VIEW_CHECK_CORNERS); do \
	        $(call check_session,views_layout_$${level}_$${corner},LEVEL=$$level VIEW_SIDE=layout CORNER=$$corner $(VIEW_OPENROAD) scripts/check_views.tcl); \
	        $(call check_session,views_model_$${level}_$${corner},LEVEL=$$level VIEW_SIDE=model CORNER=$$corner MODEL=$$model $(CHECK_STA) scripts/check_views.tcl); \
	    done; \
	done; \
	exit $$status
