# ============================================================================
# formal.mk : equivalence proofs of surviving mutants
# ============================================================================

FORMAL_BUILD := build/formal
FORMAL_GUARD := 3600

# ============================================================================
# Proof scopes
# ============================================================================
# Each proof reads its scope twice, once as it is and once with the mutant
# case applied and every elm_ name given the suffix _mutant.

export FORMAL_SCOPE_engine_node_address    := rtl/slice/elm_slice_pkg.sv \
                                              rtl/slice/elm_update_engine.sv
export FORMAL_SCOPE_record_idle_read       := rtl/slice/elm_slice_pkg.sv \
                                              rtl/slice/elm_node_compare.sv \
                                              rtl/slice/elm_record_check.sv \
                                              rtl/slice/elm_lookup_pipe.sv \
                                              rtl/slice/elm_update_engine.sv \
                                              tests/formal/elm_record_path.sv
export FORMAL_SCOPE_ring_flit_load         := rtl/common/elm_sync_2ff.sv \
                                              rtl/common/elm_ring_access.sv \
                                              rtl/slice/elm_slice_ring.sv \
                                              rtl/top/elm_ring_head.sv
export FORMAL_SCOPE_dispatch_hold_reset    := rtl/common/elm_clock_gate.sv \
                                              rtl/top/elm_update_dispatch.sv
export FORMAL_SCOPE_ring_request_pending   := rtl/common/elm_sync_2ff.sv \
                                              rtl/common/elm_ring_access.sv \
                                              rtl/slice/elm_slice_ring.sv \
                                              rtl/top/elm_ring_head.sv
export FORMAL_SCOPE_ring_acknowledge_reset := rtl/common/elm_sync_2ff.sv \
                                              rtl/common/elm_ring_access.sv \
                                              rtl/slice/elm_slice_ring.sv

# ============================================================================
# Runs
# ============================================================================
# Run, proof, task, case in tests/cases, and the verdict that the run must
# end with. A FAIL run applies a mutant that the bench catches, or an
# assumption that the interface does not give, and shows that its proof
# can fail. The bounded task is a bounded model check, not a proof, and is
# listed for its depth. The slow-core tasks leave out the longest core_clk
# period, below which the interface's 943 ps lies, so they must fail.

FORMAL_RUNS := slice2:engine_node_address::slice2_stale_node_address:PASS \
               slice96:engine_node_address::slice96_row_enable:FAIL \
               slice104:record_idle_read:proof:slice104_idle_record_read:PASS \
               slice104_bounded:record_idle_read:bounded:slice104_idle_record_read:PASS \
               slice5:record_idle_read:bounded:slice5_opcode_status:FAIL \
               slice5_proof:record_idle_read:proof:slice5_opcode_status:FAIL \
               slice97:ring_flit_load::slice97_flit_load:PASS \
               slice7:ring_flit_load::slice7_hop_count:FAIL \
               top7:dispatch_hold_reset:proof:top7_hold_checked_reset:PASS \
               top7_short_reset:dispatch_hold_reset:short_reset:top7_hold_checked_reset:FAIL \
               top96:ring_request_pending:head:slice6_top96_pending_request:PASS \
               top96_pending:ring_request_pending:head_pending:slice6_top96_pending_request:PASS \
               top96_early:ring_request_pending:head_early:slice6_top96_pending_request:FAIL \
               top96_slow_core:ring_request_pending:head_slow_core:slice6_top96_pending_request:FAIL \
               slice6:ring_request_pending:slice:slice6_top96_pending_request:PASS \
               slice6_early:ring_request_pending:slice_early:slice6_top96_pending_request:FAIL \
               slice6_slow_core:ring_request_pending:slice_slow_core:slice6_top96_pending_request:FAIL \
               slice101:ring_acknowledge_reset:proof:slice101_acknowledge_unarmed:PASS \
               slice101_acknowledge:ring_acknowledge_reset:acknowledge_lemma:slice101_acknowledge_unarmed:PASS \
               slice101_short_reset:ring_acknowledge_reset:short_reset:slice101_acknowledge_unarmed:FAIL

.PHONY: prove-mutants

# A run that times out, errors or ends with the other verdict fails the
# target. Runs go one at a time, because an induction run already uses two
# solver processes.
prove-mutants:
	@status=0; \
	for run in $(FORMAL_RUNS); do \
	    IFS=: read -r name proof task case expected <<< "$$run"; \
	    label="$$name$${task:+ ($$task)}"; \
	    dir=$(FORMAL_BUILD)/$$name; \
	    scope=FORMAL_SCOPE_$$proof; \
	    rm -rf $$dir; mkdir -p $$dir; \
	    cp tests/formal/*.sv tests/formal/$$proof.sby $$dir/; \
	    for file in $${!scope}; do \
	        base=$$(basename $$file .sv); \
	        cp $$file $$dir/$$base.sv; \
	        sed -f tests/cases/$$case.sed $$file > $$dir/$${base}_mutant.sv; \
	    done; \
	    changed=0; \
	    for file in $${!scope}; do \
	        base=$$(basename $$file .sv); \
	        cmp -s $$dir/$$base.sv $$dir/$${base}_mutant.sv || changed=$$((changed + 1)); \
	    done; \
	    if [ $$changed -ne 1 ]; then \
	        echo "prove-mutants $$label: FAIL, $$case changes $$changed files of the scope"; \
	        status=1; continue; \
	    fi; \
	    sed -E -i 's/\<(elm_[a-z0-9_]+)\>/\1_mutant/g' $$dir/*_mutant.sv; \
	    start=$$(date +%s); \
	    ( cd $$dir && timeout $(FORMAL_GUARD) sby -f $$proof.sby $$task > sby.log 2>&1 ); \
	    seconds=$$(( $$(date +%s) - start )); \
	    verdict=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $$dir/sby.log | tail -1); \
	    verdict=$${verdict:-NONE}; \
	    if [ "$$verdict" = "$$expected" ]; then \
	        echo "prove-mutants $$label: $$verdict as required, $$seconds s"; \
	    else \
	        echo "prove-mutants $$label: FAIL, $$verdict where $$expected is required, $$seconds s, see $$dir/sby.log"; \
	        status=1; \
	    fi; \
	done; \
	exit $$status
