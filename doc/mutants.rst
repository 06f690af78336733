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
equivalent. Top 25 is now caught by the closure check of the bench
(section 4), and eight survivors remain. Each row below gives an argument
from the RTL and the interface specification. Seven of the arguments are
proved by the equivalence proofs of section 3 (slice 2, 6, 97, 101 and
104, top 7 and 96), and the row of top 92 is marked as not proved.

1 Search for a test
===================

A test for a survivor must show it at the ports of ``birzai_elm``, within
the Birzai-ELM interface (the reset lengths of section 1.2 and the closure
and response limits of section 3.3) and within the bench rules of
``signoff`` (at most twelve runs, under 40 seconds together, nothing read
inside the design). No such test was found for any of the nine while the
interface gave only the closure limit of 2,048 cycles.

Each survivor was then applied by hand to a scratch copy of the RTL outside
the repository, in all eight slices where it sits in the slice RTL, and the
eleven runs of the bench list were run on it with every top output traced
in every core and ring cycle. Every run passed with every survivor. For
eight survivors the traces equal those of the unmutated RTL in every cycle
of every run. For top 25 they differ in nine runs, from the first release
of a slice's last extent on, because that slice's lookup and update
responses return later. The scratch copy and its traces are not kept, and
the comparison is not a proof. The interface now states the closed time of
each kind of update, which shows top 25 (section 4).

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
top    96      ring access request cleared in    ``pending`` is set only when an access starts   proved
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
                                                 branch unreached at both levels. The argument
                                                 needs the core side to see each acknowledge
                                                 change in time. The proof
                                                 ``ring_request_pending`` shows it with a
                                                 ``core_clk`` period of up to 1.33 ns at the
                                                 head and 4.0 ns at a slice, which holds the
                                                 interface's 943 ps. A core clock slower than
                                                 the ring clock shows the mutant.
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
slice  101     ring access acknowledge follows   The two differ only while ``armed`` is low,     proved
               the request without ``armed``     from a core reset until the core side has seen
                                                 the request low. The ring side drops the
                                                 request at most 3 ring edges after the slice's
                                                 core reset rises, and the core side sees it
                                                 low 2 core edges later, 13.9 ns in all. The
                                                 shortest core reset of the interface holds the
                                                 slice for 16 core cycles (15.1 ns), so
                                                 ``armed`` is set in the first cycle after it.
                                                 A ring reset that ends late in a longer core
                                                 reset can still raise the request as the core
                                                 reset ends, and the core side then
                                                 acknowledges it unarmed. The proof
                                                 ``ring_acknowledge_reset`` shows that this
                                                 acknowledge drops before the next access
                                                 reaches the node, with a ``core_clk`` period
                                                 of up to 4.0 ns.
slice  104     low record RAM read while idle    The extra reads write nothing, because the      proved
                                                 write enable belongs to the engine. They come
                                                 after the cycle that uses the read data, so
                                                 they change ``res_data`` only while
                                                 ``res_valid`` and ``res_marker`` are low, and
                                                 the top reads it only with one of them. The
                                                 proof ``record_idle_read`` shows this for the
                                                 lookup pipeline and update engine by
                                                 induction, from one arbitrary state of both
                                                 copies in the first cycle, with reset
                                                 asserted.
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

The proofs of the ring access crossing (top 96, slice 6 and slice 101)
take ``core_clk`` and ``ring_clk`` as free inputs of the solver
(``multiclock on``), with the clock and reset assumptions held in global
solver time by ``tests/formal/clock_reset_bounds.sv``. Each solver step
may raise either clock, both or neither. Only the order of the edges
reaches the logic, so a period is written as a bound on the edges of one
clock within a window of periods of the other. The following table gives
these assumptions with their sections in the Birzai-ELM interface
specification.

==================================  ============================================  ===========
Assumption                          Bound in the model                            Source
==================================  ============================================  ===========
``ring_clk`` period 4.0 ns,         at most 5, 9, 13 and 17 core edges in 1 to 4  section 1.1
``core_clk`` not faster than 943    ring periods
ps
``core_clk`` not slower than the    at most one ring edge in 3 core periods at    section 1.1
bound of the proof                  the head (period up to 1.33 ns), or in one
                                    core period at a slice (up to 4.0 ns), both
                                    above the interface's 943 ps
both resets asserted from           each reset a register of its own clock        section 1.2
power-up
core reset of 16 ``core_clk``       ``core_rst`` high at 16 core edges or more,   section 1.2
cycles and 3 ``ring_clk`` cycles    which span at least 3 ring edges under the
                                    first bound
ring reset of 6 ``ring_clk``        ``ring_rst`` high at 6 ring edges or more     section 1.2
cycles
==================================  ============================================  ===========

The following table gives the proofs. The assumptions come from the
Birzai-ELM interface specification, whose sections are named.

============================  =========  ================================  ==============================  ==========  ==========================
Proof                         Survivor   Scope and engine                  Assumptions                     Result      Seen to fail on
============================  =========  ================================  ==============================  ==========  ==========================
``engine_node_address``       slice 2    update engine, k-induction        none, both copies start from    proved      slice mutant 96 (caught)
                                         (yices, depth 6)                  one arbitrary state
``ring_flit_load``            slice 97   slice ring node feeding the ring  slice input data equal while    proved      slice mutant 7 (caught)
                                         head, PDR, both clocks and        ``ring_in_valid``, which the
                                         resets free                       proof asserts for the node's
                                                                           own output
``dispatch_hold_reset``       top 7      update dispatcher with its clock  core reset for 16 cycles or     proved      a reset of one cycle
                                         gates, PDR                        more (section 1.2), scan
                                                                           inputs at 0 (sections 1.1
                                                                           and 2.1)
``record_idle_read``          slice 104  lookup pipeline, record check     reset in the first cycle        proved      slice mutant 5 (caught),
                                         and update engine with the        (section 1.2), no lookup                    bounded and proof runs
                                         record RAMs as pins and a read    sampled from 3 edges after
                                         register, k-induction (z3,        ``stall`` rises until it
                                         depth 7)                          falls (section 4)
``ring_request_pending``,     top 96     ring head with its access         clocks and resets of the table  proved      firmware sending before the
tasks ``head_pending`` and               crossing, PDR: a lemma that the   above, firmware sends no                    response shows (task
``head``                                 original never enters the         request before the cycle that               ``head_early``), no longest
                                         pending branch after its first    shows the last response, and                core period (task
                                         ring reset, then the miter under  the slices return each flit                 ``head_slow_core``)
                                         that lemma                        once (section 5.1)
``ring_request_pending``,     slice 6    slice ring node with its access   clocks and resets of the table  proved      a flit at once after the
task ``slice``                           crossing, PDR, with helper        above, and a flit reaches the               node's last flit (task
                                         assertions that tie the copies    node only while it holds none,              ``slice_early``), no
                                         and keep the original out of the  11 ring cycles or more after                longest core period (task
                                         pending branch                    its last flit left, or at once              ``slice_slow_core``)
                                                                           after a ring reset (sections
                                                                           1.2 and 5.1)
``ring_acknowledge_reset``,   slice 101  slice ring node with its access   as for slice 6                  proved      a core reset of 4 cycles,
tasks ``acknowledge_lemma``              crossing, PDR: a lemma that the                                               in the lemma (task
and ``proof``                            ring side reads the mutant's                                                  ``short_reset``)
                                         acknowledge, rebuilt from the
                                         original, only where it equals
                                         the original's, then the miter
                                         under that lemma
============================  =========  ================================  ==============================  ==========  ==========================

The miter of ``record_idle_read`` starts both copies from one arbitrary
state in the first cycle, in which reset is asserted, as a slice starts
from power-up, and compares their outputs from the second cycle on. Its
helpers assert the two copies' registers equal in every cycle, apart from
the low record read register while only the mutant has read it, and the
probe results that the engine loads before Decide. A first version took
the common state after the first reset edge, so every sameness assertion
held under a cycle condition. Under that condition the solvers did not
merge the two copies' registers, and the induction, which then had to
show two copies of the node compares equal bit by bit, did not finish
within the 1,200 s time-out. The proof task runs to depth 7, because a
lookup sent right after reset returns its result in cycle 6, and the base
case must reach that cycle to fail on slice mutant 5. Both runs on that
mutant fail there, on ``res_data`` while ``res_valid`` is asserted.

The two-clock proofs hold for a ``core_clk`` that is never slower than
1.33 ns at the head or 4.0 ns at a slice, and the interface runs it at
943 ps. Without that bound the solver finds a trace for each of the three
survivors in which the core clock runs slower than the ring clock, so the
slow-core runs must fail.

* Top 96 and slice 6. The core side clears an acknowledge so late that
  the next access, sent by firmware as soon as it sees the last response,
  starts while that acknowledge is still seen. The access waits in
  ``pending``, and the mutant drops it, so the original answers and the
  mutant never does.
* Slice 101. A ring reset ends late in a long core reset, and the node
  raises the request of a new access before it sees the core reset again.
  A second ring reset drops that access, and the core reset ends while the
  core side still sees its request, so the mutant acknowledges it unarmed.
  The first access after the second ring reset then completes on the
  stale acknowledge, with stale read data. A run of this case on
  2026-12-27 found the trace at step 60 in 115 s, and a second run, whose
  files differed only in comments, gave no result within 1,200 s, so it
  is not in the target.

The head and slice 101 proofs are split into a lemma and a miter under it,
because a single miter with every output asserted gave neither a proof
nor a trace within 1,200 s. The FAIL runs ``top96_early`` and
``slice6_early`` keep the core bounds of the proofs, and their traces
hold whole accesses (request, register access and done), so the bounds
leave accesses to prove. Top 25 is not equivalent, because the slice
stays closed longer, and is now caught (section 4). Top 92 rests on
properties of the whole tree, so no proof was attempted.

The following table gives the runs of ``make prove-mutants`` on
2026-12-27 from 10:30, on this machine while a slice route used 10 of its
15 cores. Every run ended with its required verdict, and the target took
40 min. The times are those that the target printed.

========================  =====================  ========  ======
Run                       Task                   Verdict   Time
========================  =====================  ========  ======
``slice2``                                       PASS      45 s
``slice96``                                      FAIL      7 s
``slice104``              ``proof``              PASS      27 s
``slice104_bounded``      ``bounded``            PASS      251 s
``slice5``                ``bounded``            FAIL      28 s
``slice5_proof``          ``proof``              FAIL      28 s
``slice97``                                      PASS      40 s
``slice7``                                       FAIL      2 s
``top7``                  ``proof``              PASS      23 s
``top7_short_reset``      ``short_reset``        FAIL      2 s
``top96``                 ``head``               PASS      11 s
``top96_pending``         ``head_pending``       PASS      314 s
``top96_early``           ``head_early``         FAIL      396 s
``top96_slow_core``       ``head_slow_core``     FAIL      290 s
``slice6``                ``slice``              PASS      114 s
``slice6_early``          ``slice_early``        FAIL      160 s
``slice6_slow_core``      ``slice_slow_core``    FAIL      47 s
``slice101``              ``proof``              PASS      24 s
``slice101_acknowledge``  ``acknowledge_lemma``  PASS      555 s
``slice101_short_reset``  ``short_reset``        FAIL      33 s
========================  =====================  ========  ======

4 Caught by the closure check
=============================

Top mutant 25 holds bit 5 of the position at 1 where the update engine of
slice 6 loads the node address for the release of the slice's last
extent. When the released row has bit 2 clear, the row loop starts four
rows above it and wraps through 61 rows instead of one. The rows above the
count are written invalid and those below are written back unchanged, so
the tree and every later result are the same, but the slice stays closed
60 x 3 = 180 cycles longer. That is inside the closure limit of 2,048
cycles, and the interface specification now gives the closed time of a
release of the last extent as 19 cycles (section 3.5). The testbench's
check ``update_closed_time`` holds every update to its closed time.

The mutant was run alone against the bench. The mutated design is the one
that the mutation check built in the release build's sign-off (record
``signoff_4``), whose RTL the present RTL equals. It was compiled with the
present bench, and each run of the bench list was given the plusarg
``+signoff_mutant=25``, as the check's own repeat commands do. The
following table gives the result.

=================  ==========  ================================================
Run                Verdict     Failing check
=================  ==========  ================================================
``contention``     BENCH FAIL  ``update_closed_time``, 199 cycles against 19
``limit``          BENCH FAIL  ``update_closed_time``, 199 cycles against 19
``update_stall``   BENCH FAIL  ``update_closed_time``, twice, 199 cycles each
other eight runs   BENCH PASS
=================  ==========  ================================================

The same three runs pass on that build without a mutant. Applied by
``tests/cases/top25_release_row.sed`` to a copy of the RTL, where every
slice carries it, the mutant fails eight of the eleven runs, each only on
``update_closed_time``. The whole mutation check, run by CI on commit
d4079bc with the closure check in the bench, caught 28 and 17 at the
slice and 29 and 18 at the top. Top 25 is caught there in ``update_stall``
(seed 6), and the survivors are slice 2, 6, 97, 101 and 104 and top 7,
92 and 96. The check also proved top control mutant 109 (``state ==
WaitLast`` held at 1 where the engine loads ``last_position``)
equivalent.
