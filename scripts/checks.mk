# ============================================================================
# checks.mk : own sign-off checks and the full sign-off run
# ============================================================================

CHECK_OPENROAD := openroad -no_init -no_splash -threads 4 -exit
CHECK_STA      := sta -no_init -no_splash -exit
CHECK_LOGS     := build/checks/logs
CHECK_DESIGNS  := elm_slice birzai_elm
CHECK_MODES    := func shift
CHECK_CORNERS  := SS FF TT

OWN_CHECKS := check-grade check-slvt-share check-clock-layers check-clock-slew \
              check-clock-tree check-flat-timing check-scan-shift check-four-state \
              check-spread-ir

.PHONY: signoff own-checks $(OWN_CHECKS)

# ============================================================================
# Session runner
# ============================================================================

# Runs one check session with its log under CHECK_LOGS, prints the check's
# own result lines, and leaves status at 1 when the session fails.
define check_session
	mkdir -p $(CHECK_LOGS); \
	log=$(CHECK_LOGS)/$(1).log; \
	if ! $(2) > $$log 2>&1; then status=1; fi; \
	grep -E '^(  |[a-z_]+( [^:]*)?: )' $$log || { echo "$(1): FAIL, no result in $$log"; status=1; }
endef

# ============================================================================
# Checks
# ============================================================================

check-grade:
	@status=0; \
	for design in $(CHECK_DESIGNS); do for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	    $(call check_session,grade_$${design}_$${mode}_$${corner},DESIGN=$$design MODE=$$mode CORNER=$$corner $(CHECK_OPENROAD) scripts/grade_check.tcl); \
	done; done; done; \
	exit $$status

check-slvt-share:
	@status=0; \
	for design in $(CHECK_DESIGNS); do \
	    $(call check_session,slvt_$${design},DESIGN=$$design $(CHECK_OPENROAD) scripts/slvt_share.tcl); \
	done; \
	exit $$status

check-clock-layers:
	@status=0; \
	for design in $(CHECK_DESIGNS); do \
	    $(call check_session,clock_layers_$${design},DESIGN=$$design $(CHECK_OPENROAD) scripts/clock_layers.tcl); \
	done; \
	exit $$status

check-clock-slew:
	@status=0; \
	for design in $(CHECK_DESIGNS); do for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	    $(call check_session,clock_slew_$${design}_$${mode}_$${corner},DESIGN=$$design MODE=$$mode CORNER=$$corner $(CHECK_OPENROAD) scripts/clock_slew.tcl); \
	done; done; done; \
	exit $$status

check-clock-tree:
	@status=0; \
	for design in $(CHECK_DESIGNS); do \
	    $(call check_session,clock_tree_$${design},DESIGN=$$design CORNER=SS $(CHECK_STA) scripts/clock_tree.tcl); \
	done; \
	exit $$status

check-flat-timing:
	@status=0; \
	for mode in $(CHECK_MODES); do for corner in $(CHECK_CORNERS); do \
	    $(call check_session,flat_timing_$${mode}_$${corner},MODE=$$mode CORNER=$$corner $(CHECK_STA) scripts/flat_timing.tcl); \
	done; done; \
	exit $$status

check-scan-shift:
	@status=0; \
	for design in $(CHECK_DESIGNS); do \
	    $(call check_session,scan_shift_$${design},bash scripts/scan_shift.sh $$design); \
	done; \
	exit $$status

check-four-state:
	@status=0; \
	$(call check_session,four_state,bash scripts/four_state.sh); \
	exit $$status

check-spread-ir:
	@status=0; \
	$(call check_session,spread_ir,$(CHECK_OPENROAD) scripts/spread_ir.tcl); \
	exit $$status

# Every check runs, and the target fails at the end if one failed
own-checks:
	$(MAKE) -k $(OWN_CHECKS)

# ============================================================================
# Full sign-off
# ============================================================================

# Both levels to GDS, sign-off of each level, and the own checks. The
# slice's sign-off runs beside the top's build, which needs only the
# slice's views, so that a build from a clean checkout fits a working
# session. SIGNOFF_FLAGS passes more options to both runs (--release for a
# release). Every step runs even when an earlier one failed.
SIGNOFF_FLAGS ?=

signoff:
	@status=0; mkdir -p $(CHECK_LOGS); \
	$(MAKE) build/elm_slice/6_final.gds || status=1; \
	signoff run signoff/elm_slice.toml -j 8 $(SIGNOFF_FLAGS) > $(CHECK_LOGS)/signoff_elm_slice.log 2>&1 & slice=$$!; \
	$(MAKE) build/birzai_elm/6_final.gds || status=1; \
	wait $$slice || status=1; \
	grep -h "SIGNOFF" $(CHECK_LOGS)/signoff_elm_slice.log || { echo "make signoff: no verdict in $(CHECK_LOGS)/signoff_elm_slice.log"; status=1; }; \
	signoff run signoff/birzai_elm.toml -j 8 $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "make signoff: FAIL"; else echo "make signoff: pass"; fi; \
	exit $$status
