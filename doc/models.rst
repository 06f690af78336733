.. ===========================================================================
.. models.rst : Murphi protocol models and their results
.. ===========================================================================

=============================
Birzai-ELM protocol models
=============================

Two Murphi models check the update, grant and drain protocol of Birzai-ELM
against the rules of the Birzai-ELM interface. ``model/elm_messages.m``
holds the messages between firmware, the dispatcher, the slices, the merge
stage, the drain table and the memory controller, without timing.
``model/elm_pipeline.m`` holds one slice and the top allocator and merge
stage cycle by cycle. Both are checked exhaustively by rumur with 4 threads
(``make model``, outside CI). A message that a state does not expect stops
the check with an assertion.

1 Message model
===============

1.1 Contents
------------

Firmware sends adds and releases through the one-entry holding register to
the update engines of two slices. An update leaves the holding register
only under the conditions of the interface, section 3.3. A release takes a
drain credit there. Each engine raises stall, waits until the allocator has
seen it and no lookup of its slice is in flight, changes its tree and ends
with a result in its result register at the top or with a release marker on
the result path.

Lookups pass from the lane buffer through the allocator, one ordered flight
queue and one ordered transport queue to the merge stage. The single
queues stand for the fixed latency of every slice. The merge stage stamps
the generation, counts grants, and takes one marker or two markers of
different slices in one cycle with a single increment, entering them in
slice order. The drain table completes its head when the head's counter is
0 and the update response register is free. The memory controller retires
grants with legal completions of any count, which are applied some steps
after they are sampled, and may send faulty completions (generation not
live, count over its counter, count 0). Firmware takes update responses at
any time, so the response port can be held not ready for any number of
steps.

1.2 Size
--------

The size was cut until the liveness pass fit in five minutes. The following
table gives the sizes and what each stands for.

====================  =======  ===============================================
Parameter             Value    Stands for
====================  =======  ===============================================
``SLICES``            2        8 slices
``LANES``             1        8 request lanes
``KEYS``              1        512 extents per slice
``IDS``               3        update IDs in flight
``CREDITS``           2        16 drain credits and table entries
``COUNTERS``          3        32 outstanding counters
``GENS``              3        512 generations
``LIMIT``             1        16'hFF80
``FLIGHT``            1        lookups between allocator and slice
``TRANSPORT``         2        results and markers between slice and merge
``COUNT_TOP``         3        16'hFFFF
====================  =======  ===============================================

Three counters for two credits is the tightest legal size: with two entries
and the current generation, every counter is in use, so the check that a
new generation finds its counter at 0 would fail on a live window one wider.

1.3 Checks
----------

The following table lists the checks of the message model.

=============  ==============================================================
Kind           Check
=============  ==============================================================
ownership      No result behind a release marker grants the released record
               generation. No drain entry completes while a grant of its own
               or an older generation is held by the memory controller or a
               completion of it is in transit.
data           Every update gets exactly one response, with the status and
               record generation that a reference tree, updated in accept
               order, predicts. A lookup sampled after a successful add's
               response is granted unless a release of that extent has been
               accepted. A legal completion is never dropped and a faulty
               one is always dropped with its own error bit.
order          Drain entries hold generations in order. Lane responses
               return in request order.
credits        Free credits, drain entries and releases in flight add up to
               the table size. A marker never finds the table full.
counters       The outstanding counter never passes ``COUNT_TOP``. A new
               generation finds its counter at 0. Every live counter equals
               the grants held by the memory controller plus the completion
               in transit.
deadlock       From every state, a state with no update, lookup, drain entry
               or grant left and every credit free can be reached (rumur
               liveness), and no state is stuck.
=============  ==============================================================

1.4 Omissions
-------------

The model leaves out the following, which the testbench must cover:

* lanes beyond one, so arbitration of several lanes on one slice (the
  pipeline model has two lanes)
* lookups on the second slice, which only takes updates
* the full status, which needs a second extent in a slice
* malformed updates, answered by the top without reaching a slice
* completions of one generation on several ports in one cycle
* the generation field of update responses, and the deny permission and
  deny opcode statuses
* aliasing of the 9-bit generation on the 5-bit counter index
* resets and the register ring

2 Pipeline model
================

2.1 Contents
------------

Two lanes of one entry each feed a round-robin allocator. The top registers
``stall`` once before the allocator, so a lookup can still be sampled at the
slice up to 3 edges after ``stall`` rises. A lookup then passes the top's
allocate and spine registers, the slice input, root, second-level and
leaf-parent stages and the result register, then the spine register and the
merge stage. The root stage reads the root flops, the second-level stage
the second-level flops, the leaf-parent stage the node RAM and the result
register the record RAM.

The update engine raises ``stall`` at the edge at which it accepts an
update, counts 3 edges, waits until its four stages ahead of the result
register are empty, makes one search read, and then writes the record RAM,
the node RAM and the flops in three cycles. In the cycle after the last
write it lowers ``stall`` and, for a successful release, writes the marker
into the result register. The merge stage stamps the generation, counts
grants against the current generation, and moves a marker into the
two-entry drain table. No bypass path exists.

2.2 Size
--------

The following table gives the sizes.

================  =======  ==================================================
Parameter         Value    Stands for
================  =======  ==================================================
``LANES``         2        8 request lanes
``CREDITS``       2        16 drain credits and table entries
``GENS``          4        512 generations
``VERSIONS``      4        tree versions, one per successful update
``LIMIT``         2        16'hFF80
``IN_FLIGHT``     8        registers from the allocate stage to the merge stage
``COUNT_TOP``     10       16'hFFFF
================  =======  ==================================================

Only the current generation's counter is exact. An older generation keeps a
bit that tells whether grants are still held, and a completion may clear it.

2.3 Checks
----------

The following table lists the checks of the pipeline model.

=============  ==============================================================
Kind           Check
=============  ==============================================================
tree           Every lookup reads the same tree version in all four stages.
               The tree parts agree whenever the engine is not writing.
marker         Results merged before a release marker were looked up on the
               old tree, results after it on the new tree.
engine         No engine read or write shares a cycle with a lookup in the
               slice, and no lookup is in the allocate or spine register
               while the engine works.
counters       The counter of the current generation never passes
               ``COUNT_TOP``. A new generation finds its counter free.
credits        Free credits, drain entries and releases in flight add up to
               the table size.
deadlock       From every state, an idle, empty state with every credit free
               can be reached, and no state is stuck.
=============  ==============================================================

The counter bound follows from the allocation limit. The model checks the
limit on the counter register, and counts a grant at the merge edge, so the
lookups in the eight registers from allocate to merge and the one allocated
at the counting edge can still be counted. One slice therefore adds at most
9 to a counter at the limit, and the model reaches exactly ``LIMIT + 8``.

The model checks a shorter loop than the RTL's. The RTL counts a grant
three edges after its response is registered and registers the limit twice
before the arbiters, so one slice adds at most 13 and the block 104, and
the counter reaches at most 16'hFFEF (Birzai-ELM interface, section 3.4).
With the three spare spine stages of the Birzai-ELM specification, section
2.1, a slice would add 16 and the block 128, beyond the margin of 127 from
16'hFF80 to 16'hFFFF, so using them needs a lower limit.

2.4 Omissions
-------------

The model has one slice and one extent. It leaves out the update response
port, completions of more than one grant in a cycle, lane buffers of two
entries, resets and the register ring. Concurrent markers of several slices
are covered by the message model.

3 Results
=========

3.1 Runs
--------

The following table gives the runs of ``make model`` on 4 threads. Both
models pass. Most of the time goes to rumur's liveness pass, which runs on
one thread after the search.

================  ===========  ============  ===========  ===========
Model             States       Rules fired   Search       Total
================  ===========  ============  ===========  ===========
``elm_messages``  6,678,348    61,608,528    71 s         250 s
``elm_pipeline``  1,293,472    14,655,232    16 s         146 s
================  ===========  ============  ===========  ===========

Two checks were made to fail on purpose, to show that they can. With the
engine counting 2 edges instead of 3, the pipeline model reports an engine
access overlapping a lookup after 46 states. With the drain head completing
without its counter check, the message model reports a drain entry that
completes with an older grant outstanding after 13,536 states.

3.2 Counterexamples
-------------------

The following table lists the counterexamples found while the models were
written, and where the fault lay.

==  ===========================================  ==========  =====================================
#   Counterexample                               Fault in    Resolution
==  ===========================================  ==========  =====================================
1   An add of an extent is accepted, a release   rule        The rule of the Birzai-ELM interface,
    of the same extent is accepted while the     wording     section 3.2, that a lookup sampled
    add response waits for ``upd_rsp_ready``,                after an add's response sees the add
    the add response is taken, and a read of                 must exclude a later release of the
    the extent sampled after it is denied.                   same extent that has been accepted.
2   Two markers of one slice merged in one       model       The untimed merge took two adjacent
    step.                                                    markers of one slice together. It
                                                             now takes only markers of different
                                                             slices together.
3   The engine started its search on a           model       The engine read the stage valid bits
    lookup in the result register.                           after the shift. It now decides on
                                                             the state before the edge.
4   The counter passed ``LIMIT + 7``.            model       The bound was one short. It is
                                                             ``LIMIT + 8`` for eight registers,
                                                             see section 2.3.
==  ===========================================  ==========  =====================================

Counterexample 1 is a testbench case. After reset, the extent [100, 199]
of SPID 0x001 is added and its response is held with ``upd_rsp_ready`` at
0. The release of the same extent is sent and accepted. Then
``upd_rsp_ready`` rises, the add response is taken, and reads of block 150
by SPID 0x001 are sent in every following cycle until the release's
response arrives. Each read may be granted or denied. Every read sampled
after a response that carries a later generation than the release's drained
generation must be denied, and the release's response must carry that
drained generation.

3.3 Rules fixed by the models
-----------------------------

The interface does not state the following. The models use the choice
given here, and the testbench must follow the same choices or the
interface must fix others.

* An add that both overlaps an extent of its SPID and finds the slice full
  reports overlap (status 2). The final message model has one extent per
  slice and does not reach this case.
* A grant merged in the same cycle as a marker of another slice carries the
  generation before the increment, and is counted against it.
* A drain entry completes, and returns its credit, in the cycle in which its
  update response is loaded for ``upd_rsp``. While the response port is
  held not ready, the head entry waits with its credit.
* A release with status 1 returns its credit when its result reaches the
  slice's result register at the top.
* The engine raises ``stall`` at the edge at which it samples the update,
  and writes the release marker into the result register at the edge at
  which ``stall`` falls.
* The model compares the allocation limit with the counter register
  itself. The RTL registers the comparison twice and counts a grant three
  edges after its response, so its loop is longer than the model's and its
  bound is that of section 2.3.
* A faulty completion is checked in the cycle in which it is sampled. The
  message model applies a legal completion any number of steps after it is
  sampled, which covers the bound of 6 cycles.
