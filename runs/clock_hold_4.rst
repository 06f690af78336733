.. ============================================================================
.. clock_hold_4.rst : builds with the held wires read as routed
.. ============================================================================

=====================================================
clock_hold_4: builds with the held wires read as routed
=====================================================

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

   pass      0     1     2     3    4    5    6    7    8    9    10
   markers   17320 4575  3989  360  114  75   71   50   42   42   (running at 11:10)
   minutes   24    35    29    24   19   16   43   32   53   32

From pass 6 on the router ran on one thread (cpu time equal to elapsed).
The builds of ``clock_hold_2`` and ``clock_hold_3`` needed 19 passes, the
last nine of them 12 markers or fewer.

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
