# ============================================================================
# views.mk : hand-off views of both levels and their checks
# ============================================================================

VIEW_LEVELS  := elm_slice birzai_elm
VIEW_CORNERS := slow typical fast
VIEW_MODES   := func shift
FINAL_FILES  := $(foreach level,$(VIEW_LEVELS),$(foreach kind,odb def v spef gds,build/$(level)/6_final.$(kind)))

TOP_VIEWS = build/birzai_elm/views/birzai_elm.lef build/birzai_elm/views/birzai_elm.v \
            $(foreach corner,$(VIEW_CORNERS),build/birzai_elm/views/birzai_elm_$(corner).lib)

HANDOFF_VIEWS = $(SLICE_VIEWS) $(TOP_VIEWS) \
    $(foreach level,$(VIEW_LEVELS),build/$(level)/views/$(level).gds build/$(level)/views/grade.tcl \
        $(foreach corner,$(VIEW_CORNERS),build/$(level)/views/$(level)_$(corner).spef) \
        $(foreach mode,$(VIEW_MODES),build/$(level)/views/$(level)_$(mode).sdc))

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
	    DESIGN=birzai_elm VIEW_CORNER=$$corner $(OPENROAD) flow/views.tcl \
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

build/$(1)/views/$(1)_%.sdc: constraints/$(1)_%.sdc
	@mkdir -p $$(@D)
	cp -f $$< $$@

build/$(1)/views/grade.tcl: constraints/grade.tcl
	@mkdir -p $$(@D)
	cp -f $$< $$@
endef

$(foreach level,$(VIEW_LEVELS),$(eval $(call level_copies,$(level))))

# ============================================================================
# View checks
# ============================================================================

# Each view is read back once by the tool that uses it, and the slice's
# model is held to the slice's own timing at each corner. SLICE_MODEL
# names other model files (%s for the corner), and VIEW_CHECK_CORNERS
# fewer corners.
SLICE_MODEL        ?= build/elm_slice/views/elm_slice_%s.lib
VIEW_CHECK_CORNERS ?= $(VIEW_CORNERS)

check-views: views
	@status=0; \
	for level in $(VIEW_LEVELS); do \
	    $(call check_session,views_gds_$${level},LEVEL=$$level klayout -b -r scripts/read_gds.py); \
	    $(call check_session,views_abstract_$${level},DESIGN=$$level PART=abstract $(CHECK_OPENROAD) scripts/read_views.tcl); \
	    for corner in $(VIEW_CORNERS); do \
	        $(call check_session,views_timing_$${level}_$${corner},DESIGN=$$level PART=timing CORNER=$$corner MODE=func $(CHECK_OPENROAD) scripts/read_views.tcl); \
	    done; \
	    $(call check_session,views_timing_$${level}_shift,DESIGN=$$level PART=timing CORNER=slow MODE=shift $(CHECK_OPENROAD) scripts/read_views.tcl); \
	done; \
	for corner in $(VIEW_CHECK_CORNERS); do \
	    $(call check_session,views_layout_$${corner},VIEW_SIDE=layout CORNER=$$corner $(CHECK_OPENROAD) scripts/check_views.tcl); \
	    $(call check_session,views_model_$${corner},VIEW_SIDE=model CORNER=$$corner SLICE_MODEL=$(SLICE_MODEL) $(CHECK_STA) scripts/check_views.tcl); \
	done; \
	exit $$status
