# ============================================================================
# flow.mk : flow stages of both levels, redone on content change
# ============================================================================

# Each stage depends on a sum file that holds the hashes of its inputs. The
# sum file is rewritten only when a hash changes, so a stage is redone when
# the content of an input changes and not when only its date does.

OPENROAD   := openroad -no_init -threads 4 -exit
YOSYS      := yosys -c
FLOW_COMMON = flow/platform.tcl flow/$*.tcl $(BLOCK_VIEWS)
BLOCK_VIEWS = $(if $(filter birzai_elm,$*),$(SLICE_VIEWS))
RTL_FILES   = $(sort $(shell find rtl -name '*.sv' -o -name '*.svh'))
SLICE_VIEWS = build/elm_slice/views/elm_slice.lef \
              $(foreach corner,slow typical fast,build/elm_slice/views/elm_slice_$(corner).lib)

.PHONY: synth floorplan place cts route final gds views pictures ci-place FORCE
FORCE:

define hash_inputs
	@mkdir -p $(@D)/logs
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@echo "=== $(2) $*"
	@DESIGN=$* TMPDIR=/tmp $(1) > build/$*/logs/$(2).log 2>&1 || \
	    { tail -n 40 build/$*/logs/$(2).log; exit 1; }
endef

# ============================================================================
# Stages
# ============================================================================

# Synthesis reads only the top, files, include folders and defines of the
# design's JSON, so the bench list and the rest stay out of its inputs.
build/%/1_synth.sum: FORCE
	@mkdir -p $(@D)
	@python3 -c 'import json, sys; \
	    designs = [json.load(open(path)) for path in sys.argv[2:]]; \
	    chosen = next((d for d in designs if d["top"] == sys.argv[1]), {}); \
	    print(json.dumps({key: chosen.get(key) for key in ("top", "files", "inc", "defines")}, sort_keys=True))' \
	    $* $(wildcard designs/$*.json) design.json > $(@D)/synth_manifest.json
	$(call hash_inputs,flow/synth.tcl $(FLOW_COMMON) $(@D)/synth_manifest.json $(RTL_FILES))

build/birzai_elm/1_synth.sum: $(SLICE_VIEWS)

build/%/1_synth.v: build/%/1_synth.sum
	@mkdir -p build/$*/reports
	$(call run_stage,$(YOSYS) flow/synth.tcl,1_synth)
	@grep -h "^cells" build/$*/logs/1_synth.log || true

build/%/2_1_floorplan.sum: build/%/1_synth.v FORCE
	$(call hash_inputs,flow/floorplan.tcl flow/open.tcl flow/$*_floorplan.tcl $(FLOW_COMMON) $<)

build/%/2_1_floorplan.odb: build/%/2_1_floorplan.sum
	$(call run_stage,$(OPENROAD) flow/floorplan.tcl,2_1_floorplan)
	@grep -h "^outline" build/$*/logs/2_1_floorplan.log

build/%/2_2_pdn.sum: build/%/2_1_floorplan.odb FORCE
	$(call hash_inputs,flow/pdn.tcl flow/open.tcl flow/$*_pdn.tcl $(FLOW_COMMON) $<)

build/%/2_2_pdn.odb: build/%/2_2_pdn.sum
	$(call run_stage,$(OPENROAD) flow/pdn.tcl,2_2_pdn)

build/%/3_1_gpl.sum: build/%/2_2_pdn.odb FORCE
	$(call hash_inputs,flow/global_place.tcl flow/scan.tcl flow/open.tcl $(FLOW_COMMON) \
	    constraints/$*_func.sdc constraints/grade.tcl $<)

build/%/3_1_gpl.odb: build/%/3_1_gpl.sum
	$(call run_stage,$(OPENROAD) flow/global_place.tcl,3_1_gpl)
	@grep -h "^scan:\|checks passed" build/$*/logs/3_1_gpl.log

build/%/3_place.sum: build/%/3_1_gpl.odb FORCE
	$(call hash_inputs,flow/detail_place.tcl flow/timing.tcl flow/open.tcl $(FLOW_COMMON) \
	    constraints/$*_func.sdc constraints/grade.tcl $<)

build/%/3_place.odb: build/%/3_place.sum
	$(call run_stage,$(OPENROAD) flow/detail_place.tcl,3_place)
	@grep -h "^threshold mix\|^placed timing" build/$*/logs/3_place.log

build/%/4_cts.sum: build/%/3_place.odb FORCE
	$(call hash_inputs,flow/clock_tree.tcl flow/tree_mirror.tcl flow/timing.tcl flow/open.tcl $(FLOW_COMMON) \
	    constraints/$*_func.sdc constraints/grade.tcl $<)

# The tree is built and repaired first, then mirrored in a second session.
build/%/4_cts.odb: build/%/4_cts.sum
	$(call run_stage,$(OPENROAD) flow/clock_tree.tcl,4_cts)
	$(call run_stage,$(OPENROAD) flow/tree_mirror.tcl,4_cts_mirror)
	@grep -h "^clock tree:\|^tree timing" build/$*/logs/4_cts.log build/$*/logs/4_cts_mirror.log

build/%/5_1_grt.sum: build/%/4_cts.odb FORCE
	$(call hash_inputs,flow/global_route.tcl flow/timing.tcl flow/open.tcl $(FLOW_COMMON) \
	    constraints/$*_func.sdc constraints/grade.tcl $<)

build/%/5_1_grt.odb: build/%/5_1_grt.sum
	$(call run_stage,$(OPENROAD) flow/global_route.tcl,5_1_grt)
	@grep -h "^global route timing\|Total.*overflow\|^Total " build/$*/logs/5_1_grt.log | tail -n 6

# Shift-mode hold first, then func repair on the routes that detailed
# routing will follow.
build/%/5_1_shift.sum: build/%/5_1_grt.odb FORCE
	$(call hash_inputs,flow/shift_hold.tcl flow/func_repair.tcl flow/timing.tcl flow/open.tcl $(FLOW_COMMON) \
	    constraints/$*_shift.sdc constraints/$*_func.sdc constraints/grade.tcl $<)

build/%/5_1_shift.odb: build/%/5_1_shift.sum
	$(call run_stage,$(OPENROAD) flow/shift_hold.tcl,5_1_shift)
	$(call run_stage,$(OPENROAD) flow/func_repair.tcl,5_1_func)
	@grep -h "^shift.*timing\|^func" build/$*/logs/5_1_shift.log build/$*/logs/5_1_func.log | tail -n 8

build/%/5_2_route.sum: build/%/5_1_shift.odb FORCE
	$(call hash_inputs,flow/detail_route.tcl flow/clock_guides.tcl scripts/clock_nets.tcl flow/open.tcl $(FLOW_COMMON) $<)

build/%/5_2_route.odb: build/%/5_2_route.sum
	$(call run_stage,$(OPENROAD) flow/detail_route.tcl,5_2_route)
	@grep -h "Number of violations\|DRT-0199" build/$*/logs/5_2_route.log | tail -n 1

# The func pass repairs what the routed database misses in func mode, and
# the shift passes then repair shift-mode hold alone on what it kept, one
# corner a session.
build/%/5_3_eco.sum: build/%/5_2_route.odb FORCE
	$(call hash_inputs,flow/eco.tcl flow/eco_repair.tcl flow/clock_hold.tcl scripts/clock_nets.tcl \
	    scripts/clock_wires.tcl flow/timing.tcl flow/open.tcl $(FLOW_COMMON) \
	    constraints/$*_func.sdc constraints/$*_shift.sdc constraints/grade.tcl $<)

build/%/5_3_eco.odb: build/%/5_3_eco.sum
	$(call run_stage,$(OPENROAD) flow/eco.tcl,5_3_eco)
	$(call run_stage,ECO_MODE=func $(OPENROAD) flow/eco_repair.tcl,5_3_eco_repair)
	$(call run_stage,ECO_MODE=shift ECO_CORNER=slow $(OPENROAD) flow/eco_repair.tcl,5_3_eco_shift_slow)
	$(call run_stage,ECO_MODE=shift ECO_CORNER=fast $(OPENROAD) flow/eco_repair.tcl,5_3_eco_shift_fast)
	@grep -h "^eco\|^routed timing\|^repaired" build/$*/logs/5_3_eco.log build/$*/logs/5_3_eco_repair.log \
	    build/$*/logs/5_3_eco_shift_slow.log build/$*/logs/5_3_eco_shift_fast.log

build/%/6_final.sum: build/%/5_3_eco.odb FORCE
	$(call hash_inputs,flow/final.tcl flow/corner_timing.tcl flow/timing.tcl flow/open.tcl $(FLOW_COMMON) \
	    constraints/$*_func.sdc constraints/grade.tcl $<)

# The extracted timing is read one corner a session, as sign-off reads it.
FINAL_TIMING = TIMING_DATABASE=6_final TIMING_SPEF=6_final TIMING_NAME=final

build/%/6_final.odb: build/%/6_final.sum
	$(call run_stage,$(OPENROAD) flow/final.tcl,6_final)
	$(call run_stage,$(FINAL_TIMING) FLOW_CORNER=slow $(OPENROAD) flow/corner_timing.tcl,6_final_slow)
	$(call run_stage,$(FINAL_TIMING) FLOW_CORNER=fast $(OPENROAD) flow/corner_timing.tcl,6_final_fast)
	@grep -h "^final timing" build/$*/logs/6_final_slow.log build/$*/logs/6_final_fast.log

build/%/6_final.def build/%/6_final.v build/%/6_final.spef: build/%/6_final.odb ;

# The GDS takes the cells' own layouts, and the top the slice's, as
# instances under the design's top cell.
GDS_CELLS = $(foreach vt,L SL R,$(KIT_GDS)/asap7sc7p5t_28_$(vt)_220121a.gds)

build/%/6_final.gds: build/%/6_final.def flow/stream.py
	@echo "=== 6_gds $*"
	@STREAM_DEF=$< STREAM_GDS=$@ STREAM_TOP=$* \
	    STREAM_LEFS="$(PICTURE_LEFS) $(if $(filter birzai_elm,$*),$(abspath build/elm_slice/views/elm_slice.lef))" \
	    STREAM_CELLS="$(GDS_CELLS) $(if $(filter birzai_elm,$*),build/elm_slice/6_final.gds)" \
	    klayout -b -r flow/stream.py > build/$*/logs/6_gds.log 2>&1 || \
	    { tail -n 40 build/$*/logs/6_gds.log; exit 1; }
	@grep -h "^stream:" build/$*/logs/6_gds.log

build/birzai_elm/6_final.gds: build/elm_slice/6_final.gds

# ============================================================================
# Slice views for the top
# ============================================================================

# VIEW_SOURCE = 3_place gives estimate views from the placed slice (CI).
VIEW_SOURCE ?= 6_final

build/elm_slice/views/views.sum: build/elm_slice/$(VIEW_SOURCE).odb FORCE
	@mkdir -p $(@D)
	@sha256sum flow/views.tcl flow/open.tcl flow/platform.tcl flow/elm_slice.tcl \
	    constraints/elm_slice_func.sdc constraints/grade.tcl $< \
	    $(if $(filter 6_final,$(VIEW_SOURCE)),build/elm_slice/6_final.spef) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SLICE_VIEWS) &: build/elm_slice/views/views.sum
	@echo "=== views elm_slice"
	@for corner in slow typical fast; do \
	    DESIGN=elm_slice VIEW_CORNER=$$corner VIEW_SOURCE=$(VIEW_SOURCE) $(OPENROAD) flow/views.tcl \
	        > build/elm_slice/logs/views_$$corner.log 2>&1 || \
	        { tail -n 40 build/elm_slice/logs/views_$$corner.log; exit 1; }; \
	done

# ============================================================================
# Layout pictures
# ============================================================================

KIT_LEF  = $(FLOW_HOME)/platforms/asap7/lef
KIT_GDS  = $(FLOW_HOME)/platforms/asap7/gds
PICTURE_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef \
               $(foreach vt,L SL R,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
               $(KIT_LEF)/fakeram7_64x256.lef $(KIT_LEF)/fakeram_256x64.lef

runs/%_place.png: build/%/3_place.odb flow/picture.py
	PICTURE_DEF=build/$*/3_place.def PICTURE_PNG=$@ \
	    PICTURE_LEFS="$(PICTURE_LEFS) $(if $(filter birzai_elm,$*),$(abspath build/elm_slice/views/elm_slice.lef))" \
	    klayout -b -r flow/picture.py

runs/%_route.png: build/%/6_final.def flow/picture.py
	PICTURE_DEF=build/$*/6_final.def PICTURE_PNG=$@ PICTURE_ROUTED=1 \
	    PICTURE_LEFS="$(PICTURE_LEFS) $(if $(filter birzai_elm,$*),$(abspath build/elm_slice/views/elm_slice.lef))" \
	    klayout -b -r flow/picture.py

# ============================================================================
# Targets
# ============================================================================

synth: build/elm_slice/1_synth.v build/birzai_elm/1_synth.v
floorplan: build/elm_slice/2_2_pdn.odb build/birzai_elm/2_2_pdn.odb
place: build/elm_slice/3_place.odb build/birzai_elm/3_place.odb
cts: build/elm_slice/4_cts.odb build/birzai_elm/4_cts.odb
route: build/elm_slice/5_2_route.odb build/birzai_elm/5_2_route.odb
final: build/elm_slice/6_final.odb build/birzai_elm/6_final.odb
gds: build/elm_slice/6_final.gds build/birzai_elm/6_final.gds
pictures: runs/elm_slice_place.png runs/birzai_elm_place.png \
          runs/elm_slice_route.png runs/birzai_elm_route.png

# The slice through global placement, for CI: the stage stops on an
# unconstrained endpoint, an SDC name that matches nothing, an illegal macro
# or an unconnected supply. The top's netlist, which its early check reads,
# needs slice views, which CI takes from the placed slice (VIEW_SOURCE).
ci-place: build/elm_slice/3_1_gpl.odb build/birzai_elm/1_synth.v

# The floorplan and scan targets, held against the placed database (or
# CHECK_DB) and the flow's settings.
check-floorplan-%: build/%/3_1_gpl.odb
	DESIGN=$* CHECK_DB=$(or $(CHECK_DB),build/$*/3_1_gpl.odb) \
	    $(OPENROAD) scripts/check_floorplan.tcl

.SECONDARY:

# A stage's output survives an interrupted make. .PRECIOUS takes the rules'
# own target patterns, so every stage is named.
STAGES := 1_synth 2_1_floorplan 2_2_pdn 3_1_gpl 3_place 4_cts 5_1_grt 5_1_shift 5_2_route 5_3_eco 6_final
.PRECIOUS: $(foreach stage,$(STAGES),build/%/$(stage).sum build/%/$(stage).odb) \
           build/%/1_synth.v build/%/6_final.def build/%/6_final.v build/%/6_final.spef
