.. ============================================================================
.. clock_hold_4.rst : builds with the held wires read as routed
.. ============================================================================

=======================================================
clock_hold_4: builds with the held wires read as routed
=======================================================

1 Purpose
=========

Record ``clock_hold_3`` found why the router saw false spacing markers
beside the held clock wires of the ECO stage, and commit c0d5977 mended
it. No layout built with the mend had been signed off. This record gives
two builds of this session at 35367e7, whose flow stages are those of
c0d5977:

- ``elm_slice_hold_4``, the slice's detailed route again, on the
  placement, tree and global route databases of ``elm_slice_hold_3``;
- ``birzai_elm_probe_3``, the top on estimate slice views from the placed
  slice (``VIEW_SOURCE=3_place``, as in CI), to compare the ECO stage
  with the mend and with 3819d07's stage on one routed top.

Both ran on a machine of 15 cores and 47 GB, the one of
``elm_slice_hold_3``.

2 Slice, elm_slice_hold_4
=========================

The stage sums of ``elm_slice_hold_3`` were still in the build folder, so
``make build/elm_slice/5_2_route.odb`` started at the detailed route,
at 05:40 UTC. Its passes repeat the marker counts of
``elm_slice_hold_2`` and ``elm_slice_hold_3``:

.. code-block:: text

   pass      0     1     2     3    4    5    6    7    8    9    10   11   12   13   14   15   16   17   18
   markers   17320 4575  3989  360  114  75   71   50   42   42   11   10   10   1    1    1    12   12   0
   minutes   24    35    29    24   19   16   43   32   53   32   20   12   11   41   2    2    17   6    1

Passes 6 to 12, 14, 15, 17 and 18 ran on one thread (cpu time equal to
elapsed), passes 13 and 16 on several. The route ended clean at 12:39,
6 h 58 min after it started, as the route of ``clock_hold_2`` did after
19 passes. The ECO stage with the mend started on it at once.

3 Top probe, birzai_elm_probe_3
===============================

A worktree of 35367e7 took the slice's placed database, wrote estimate
slice views from it and built the top from synthesis to detailed route
with ``make VIEW_SOURCE=3_place build/birzai_elm/5_2_route.odb``:

.. code-block:: text

   cells 19945, LVT 19895, RVT 42, SLVT 0 (0.0%)
   placed timing at SS: worst slack 33.1 ps, TNS 0.0 ps
   tree timing at slow: setup WNS 4.7 ps, TNS 0.0 ps, hold WNS 16.5 ps, TNS 0.0 ps
   tree timing at fast: setup WNS 240.8 ps, TNS 0.0 ps, hold WNS 10.1 ps, TNS 0.0 ps
   func on final routes timing at slow: setup WNS 14.5 ps, TNS 0.0 ps, hold WNS 18.7 ps, TNS 0.0 ps
   func on final routes timing at fast: setup WNS 215.4 ps, TNS 0.0 ps, hold WNS 10.9 ps, TNS 0.0 ps

The detailed route ended clean after 8 passes in 89 minutes:

.. code-block:: text

   pass      0     1     2     3    4   5   6   7
   markers   20964 5280  4145  161  17  5   5   0
   minutes   22    28    16    10   4   2   1   6

Its routed database was copied to a worktree of 3819d07, whose flow
differs from 35367e7's only in ``flow/clock_hold.tcl`` (and the CI step
list), so that both ECO stages start from the same routed top.

The two ECO stages were first started side by side beside the slice's
route. Each func repair session of the top grew past 18 and 20 GB, and
the kernel stopped both for memory (their OOM score had been raised, so
that the slice's route was kept). They were then run one after the
other.

4 A stopped ECO stage taken as done
===================================

The ECO stage runs four sessions, and the first (``flow/eco.tcl``)
writes the stage's target, ``5_3_eco.odb``, as a copy of the routed
database before any repair. When a later session stops, here the func
repair stopped by the kernel, the target stays and is newer than the
stage's sum, so the next ``make`` took the stage as done and started the final stage
on the unrepaired database. It was seen in this probe, where the target
was removed by hand before the stage was run again. A session that ends
between the ECO stage's sessions leaves the same state. It is not
mended, and the README lists it.

5 Top probe's ECO stage with the mend
=====================================

With the mend, the func pass of the ECO stage on ``birzai_elm_probe_3``
held the clock nets above the leaves through its repair route, which
ended clean after 2 passes in 55 minutes:

.. code-block:: text

   eco: routed setup 0.9 ps, hold -17.2 ps, 24 slew or capacitance misses
   eco: 8 drivers swapped to SLVT, setup -36.9 ps, hold -1.7 ps, 24 slew or capacitance misses
   eco: 52 cells new, resized or moved
   eco: 871 clock nets above the leaves held
   eco: 871 held clock nets unchanged, no clock net moved off M6-M7
   eco: repaired setup -36.9 ps, hold 8.4 ps, 24 slew or capacitance misses
   eco: repair rejected, database before it kept

The repair route's log gave 4 markers after pass 0 (one M2 short, one V3
cut spacing and two M4 shorts, no corner spacing) and 0 after pass 1.
The stage rejected the repair, because setup fell from +0.9 to -36.9 ps
at SS on the estimate slice views, so the routed database went on to the
shift passes unrepaired. The same fall of setup after the driver swaps
was not read further: the probe's views are estimates, and the figure
holds for this probe alone. The shift pass at SS then repaired 9 cells
and started a repair route of its own at 12:30. For comparison, the
repair route of 3819d07's stage on the slice of ``clock_hold_2`` began
at 202 markers. The ECO stage of 3819d07 on the same routed top, and the
routing check of either, were not run in the session.

6 Slice's ECO stage with the mend
=================================

The ECO stage with the mend ran on the routed slice from 12:39 to 12:58,
and the final and GDS stages followed by 13:02:

.. code-block:: text

   eco: routed setup 14.3 ps, hold 8.2 ps, 6 slew or capacitance misses
   eco: 4 drivers swapped to SLVT, setup 14.3 ps, hold 8.2 ps, 1 slew or capacitance misses
   eco: swapped database kept
   eco: 1 nets rerouted
   eco: 1 cells new, resized or moved
   eco: 171 clock nets above the leaves held
   eco: 171 held clock nets unchanged, no clock net moved off M5-M6
   eco: repaired setup 14.3 ps, hold 8.1 ps, 0 slew or capacitance misses
   eco: repaired database kept
   eco: shift hold met with 3 ps, database kept
   final timing at slow: setup WNS 14.6 ps, TNS 0.0 ps, hold WNS 16.6 ps, TNS 0.0 ps
   final timing at fast: setup WNS 128.2 ps, TNS 0.0 ps, hold WNS 8.1 ps, TNS 0.0 ps

Its repair route's markers after each pass were 41, 4, 4 and 0. The
stage of 3819d07 on the same routed slice (``elm_slice_hold_2``, record
``clock_hold_2``) also swapped 4 drivers and rerouted one net, and its
repair route went 202, 165, 165 and 0, and it kept a repair with
5 slew or capacitance misses. With the mend the repair route starts from
a fifth of the markers, and the repair leaves no slew or capacitance
miss in the flow's own reading.

7 Slice's sign-off
==================

``signoff run signoff/elm_slice.toml -j 12`` on this build, against the
``signoff/pending`` of 35367e7, gave for the rows of the reported items:

.. code-block:: text

   FAIL  electrical   13 of 15 items passed, 143 s
           fail pending/slew/func/SS: nothing fails under the pending row elm_slice:electrical:slew/func/SS: remove the row
           fail pending/slew/shift/SS: nothing fails under the pending row elm_slice:electrical:slew/shift/SS: remove the row
   FAIL  routing      5 of 9 items passed, 462 s
           fail pending/rules/Corner_Spacing/M3: nothing fails under the pending row elm_slice:routing:rules/Corner_Spacing/M3: remove the row
           fail pending/rules/Corner_Spacing/M4: nothing fails under the pending row elm_slice:routing:rules/Corner_Spacing/M4: remove the row
           fail pending/rules/Corner_Spacing/M5: nothing fails under the pending row elm_slice:routing:rules/Corner_Spacing/M5: remove the row
           fail pending/rules/Lef58EolKeepOut/M4: nothing fails under the pending row elm_slice:routing:rules/Lef58EolKeepOut/M4: remove the row

   FAIL  drc          3 of 4 items passed, 647 s
           fail pending/rule/M3.S.6: nothing fails under the pending row elm_slice:drc:rule/M3.S.6: remove the row
           note: the deck ran on 36 of the die's 120 windows; --seed draws others
   SIGNOFF FAIL elm_slice (not signed off): 26 passed; failed: routing, drc, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

So no routing marker, no M3.S.6 marker in the windows that the deck ran
on, and no slew miss is left in the slice, and those seven rows are
removed. Every other check passed, with setup +14.6 ps and hold +8.1 ps.
A second run against the pending list without the seven rows, started
at 13:16, gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 115 s
   PASS  routing      5 of 5 items passed, 339 s
   PASS  drc          3 of 3 items passed, 767 s
   SIGNOFF PASS elm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

8 Result
========

Read in this session:

- The slice's detailed route repeats the marker counts of the earlier
  builds and took 6 h 58 min here. With the mend, the slice's ECO repair
  route started from 41 markers against 202, left no slew or
  capacitance miss, and sign-off's routing, DRC and electrical checks
  find nothing under the seven slice rows.
- On a top built with the mend on estimate views, the ECO stage's repair
  route around 871 held clock nets ended clean in 2 passes, and its
  first pass found no corner spacing marker. That stage on the same top
  before the mend was not run, so the probe does not show a difference.
- A stopped ECO stage is taken as done by the next ``make`` (section 4),
  and is listed in the README.
