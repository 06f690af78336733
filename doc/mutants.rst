.. ===========================================================================
.. mutants.rst : surviving mutants and why no test catches them
.. ===========================================================================

=================================
Birzai-ELM surviving mutants
=================================

The mutation check of ``signoff`` plants 30 mutants over all modules and 20
in control logic at each level. In the sign-off runs (record Sign-off 1)
the bench caught 28 and 17 at the slice and 28 and 18 at the top, against
bars of 26 and 14. A run of the mutation check alone on both levels
(``signoff run --only mutants``) with the present bench list, which adds
``eight_markers`` and the released neighbours of ``fill``, gave the same
counts and the same nine survivors. The check proved none of them
equivalent. Each row below gives an argument from the RTL and the
interface specification. Three of the arguments are proved by the
equivalence proofs of section 3 (slice 2 and 97, top 7), and the other
six rows are marked as not proved.

1 Search for a test
===================

A test for a survivor must show it at the ports of ``birzai_elm``, within
the Birzai-ELM interface (the reset lengths of section 1.2 and the closure
and response limits of section 3.3) and within the bench rules of
``signoff`` (at most twelve runs, under 40 seconds together, nothing read
inside the design). No such test was found for any of the nine.

Each survivor was then applied by hand to a scratch copy of the RTL outside
the repository, in all eight slices where it sits in the slice RTL, and the
eleven runs of the bench list were run on it with every top output traced
in every core and ring cycle. Every run passed with every survivor. For
eight survivors the traces equal those of the unmutated RTL in every cycle
of every run. For top 25 they differ in nine runs, from the first release
of a slice's last extent on, because that slice's lookup and update
responses return later. The scratch copy and its traces are not kept, and
the comparison is not a proof.

2 Survivors
===========

The following table gives each survivor by level and number, as the check
reports it, with the reason that no port shows it.

=====  ======  ================================  ==============================================  ==========
Level  Number  Mutant                            Why no port shows it                            Result
=====  ======  ================================  ==============================================  ==========
top    7       ``hold_checked`` in the update    In reset the register loads the AND of          proved
               dispatcher loses its reset        ``hold_valid`` and ``hold_valid_next``, and
                                                 ``hold_valid`` is cleared at the first reset
                                                 edge, so the register can differ only between
                                                 the first and the second. In that cycle
                                                 ``ready_seen`` and ``malformed_valid`` are
                                                 already cleared, so nothing is sent. A
                                                 malformed word can raise ``malformed_seen``,
                                                 but ERROR and ``malformed_valid`` are still in
                                                 reset at the next edge. Only a core reset of
                                                 one cycle shows it, against the 16 cycles that
                                                 the interface requires. The proof
                                                 ``dispatch_hold_reset`` shows this for the
                                                 dispatcher with a 16-cycle reset and scan
                                                 inputs at 0, and fails with a reset of one
                                                 cycle.
top    25      release position bit 5 held at 1  The row loop of a release of the last extent    not proved
               when the engine loads the node    starts four rows above the released row and
               address                           wraps through 61 rows instead of one. The rows
                                                 above the count are written invalid and those
                                                 below are written back unchanged, so the tree
                                                 and every later result are the same. The slice
                                                 stays closed 180 cycles longer (60 rows at
                                                 three cycles), inside the 2,048-cycle closure
                                                 and 2,100-cycle response limits. Only a
                                                 tighter limit in the interface would catch it.
top    92      base probe hit taken outside      ``base_hit`` then holds the end key's hit. The  not proved
               ``WaitBase``                      two differ only when the slice's first key
                                                 lies above the update's base key and not above
                                                 its end key. The base probe's floor is then
                                                 that key, of the update's SPID and with an end
                                                 not below the update's base, so an add still
                                                 reports overlap, and a release is still not
                                                 found because the floor is not the base key. A
                                                 release takes its position from the base
                                                 probe's position, not from its hit.
top    96      ring access request cleared in    ``pending`` is set only when an access starts   not proved
slice  6       the pending branch (head, slice)  while the previous acknowledge is still seen.
                                                 That acknowledge is seen low from the third
                                                 ring edge after the previous access is done
                                                 (two core edges to see the request fall, one
                                                 to clear the acknowledge, then two ring
                                                 flops). A new access starts at the head no
                                                 earlier than that edge, even when firmware
                                                 answers the response in the cycle that shows
                                                 it, and at a slice more than 11 ring cycles
                                                 later. Either reset clears the acknowledge or
                                                 its synchronizer first. Coverage shows the
                                                 branch unreached at both levels.
slice  2       stale node address after a        Every path of the next update into the row      proved
               failed release                    loop loads the address first. Until then the
                                                 engine holds the node RAM's chip enable low
                                                 and writes no key flop, so the stale value
                                                 reaches only an idle address pin. The proof
                                                 ``engine_node_address`` shows this for the
                                                 update engine by induction, from one
                                                 arbitrary state of both copies.
slice  97      ring flit register loads without  The slice's ring output data then follows its   proved
               valid                             input while ``ring_out_valid`` is low. The
                                                 next slice and the ring head take a flit only
                                                 with valid, and the head drives
                                                 ``ring_out_data`` to 0 between flits, so no
                                                 top port changes. The proof
                                                 ``ring_flit_load`` shows this for a slice node
                                                 that feeds the ring head, with both clocks
                                                 and resets free.
slice  101     ring access acknowledge follows   The two differ only while ``armed`` is low,     not proved
               the request without ``armed``     from a core reset until the core side has seen
                                                 the request low. The ring side drops the
                                                 request at most 3 ring edges after the slice's
                                                 core reset rises, and the core side sees it
                                                 low 2 core edges later, 13.9 ns in all. The
                                                 shortest core reset of the interface holds the
                                                 slice for 16 core cycles (15.1 ns), so
                                                 ``armed`` is set in the first cycle after it.
slice  104     low record RAM read while idle    The extra reads write nothing, because the      not proved
                                                 write enable belongs to the engine. They come
                                                 after the cycle that uses the read data, so
                                                 they change ``res_data`` only while
                                                 ``res_valid`` and ``res_marker`` are low, and
                                                 the top reads it only with one of them. The
                                                 proof ``record_idle_read`` holds to 12 cycles
                                                 after reset, and its induction gave no result
                                                 within 1,200 seconds.
=====  ======  ================================  ==============================================  ==========

3 Equivalence proofs
====================

``make prove-mutants`` (outside CI) proves a survivor equivalent at the
smallest scope that carries its argument. It applies the mutant as a sed
script from ``tests/cases`` to a copy of the RTL under ``build/formal``,
renames the copy's modules, and runs a SymbiYosys miter of both copies on
the same inputs. The miter asserts that the outputs of the scope are
equal, or equal whenever the qualifier that the argument names is
asserted, and helper assertions tie the two copies' state together for
the proof. Units outside the scope become free inputs that both copies
share, which holds because every output that drives them is asserted
equal. Each proof also runs on a mutant that the bench catches, or under
an assumption that the interface forbids, and must fail there. A run that
ends in a time-out or an error fails the target.

The following table gives the proofs. The assumptions come from the
Birzai-ELM interface specification, whose sections are named.

=======================  =========  ================================  ============================  ==========  ========================
Proof                    Survivor   Scope and engine                  Assumptions                   Result      Seen to fail on
=======================  =========  ================================  ============================  ==========  ========================
``engine_node_address``  slice 2    update engine, k-induction        none, both copies start from  proved      slice mutant 96 (caught)
                                    (yices, depth 6)                  one arbitrary state
``ring_flit_load``       slice 97   slice ring node feeding the ring  slice input data equal while  proved      slice mutant 7 (caught)
                                    head, PDR, both clocks and        ``ring_in_valid``, which the
                                    resets free                       proof asserts for the node's
                                                                      own output
``dispatch_hold_reset``  top 7      update dispatcher with its clock  core reset for 16 cycles or   proved      a reset of one cycle
                                    gates, PDR                        more (section 1.2), scan
                                                                      inputs at 0 (sections 1.1
                                                                      and 2.1)
``record_idle_read``     slice 104  lookup pipeline, record check     reset in the first cycle      bounded to  slice mutant 5 (caught),
                                    and update engine with the        (section 1.2), no lookup      12 cycles,  bounded run
                                    record RAMs as pins and a read    sampled from 3 edges after    induction
                                    register, k-induction (z3)        ``stall`` rises until it      timed out
                                                                      falls (section 4)
=======================  =========  ================================  ============================  ==========  ========================

In the first run of the target the proofs took 45 s (slice 2), 44 s
(slice 97) and 24 s (top 7), the bounded run of slice 104 took 419 s, and
each counterpart failed within 31 s. The induction of ``record_idle_read``
stopped at its time-out of 1,200 s, so the target fails, and that proof
stands as a listed miss. Slice 6, slice 101 and top 96 need a model with
both clocks at their ratio and phases and were not attempted. Top 25 is
not equivalent, because the slice stays closed longer, and top 92 rests on
properties of the whole tree, so neither was attempted.
