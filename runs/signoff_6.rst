.. ============================================================================
.. signoff_6.rst : make signoff of the ring output change
.. ============================================================================

=====================================================
Sign-off 6: the ring output change, slice and top
=====================================================

1 Result
========

``make signoff`` was run in a fresh clone with an empty build folder. The
slice's stages were started at 19:13 UTC on commit 44b1b72, and the clone
was moved to commit 3d90ab0, the ring output change, at 19:33. The slice
synthesized at 3d90ab0 gave the same netlist byte for byte, so every
slice stage after synthesis kept its input sums. ``make signoff`` then
started at 00:30 on 3d90ab0, when the slice's views were written. The
slice is run ``elm_slice_clean_4`` and the top ``birzai_elm_ring_2``.

The slice gives SIGNOFF OPEN: 28 checks pass, and ``electrical`` fails
only on the two data pins of the pending rows. The top had reached its
func repair on the final global routes when the work was landed at 01:40,
so its routing, sign-off and the own checks are not run. The ring output
change is therefore not yet laid out or signed off at the top.

2 Slice
=======

The slice repeated ``elm_slice_clean_3`` (record ``signoff_5``) in every
figure that was read: the detailed route's 19 marker counts, the ECO's
lines and its repair route's marker counts, and the final timing.

.. code-block:: text

   17320. 4575. 3989. 360. 114. 75. 71. 50. 42. 42. 11. 10. 10. 1. 1. 1. 12. 12. 0.
   eco: 4 drivers swapped to SLVT, setup 14.3 ps, hold 8.2 ps, 1 slew or capacitance misses
   eco: repaired setup 13.9 ps, hold 8.2 ps, 2 slew or capacitance misses
   513. 498. 492. 73. 35. 8. 3. 3. 0.
   final timing at slow: setup WNS 15.0 ps, TNS 0.0 ps, hold WNS 16.4 ps, TNS 0.0 ps
   final timing at fast: setup WNS 128.0 ps, TNS 0.0 ps, hold WNS 8.2 ps, TNS 0.0 ps

The detailed route ran from 19:34 to 22:41 (3 h 7 min, against 2 h 42 min
in ``signoff_5``, with a top trial routing beside it from 21:35), and the
ECO with its repair route to 00:25. The DEF was not compared with that of
``elm_slice_clean_3``, which was not kept.

.. code-block:: text

   OPEN  electrical   11 of 13 items passed, 74 s
           fail slew/func/SS: 2 pins over; worst place10501/A 0.09192 ns (at most 0.09), place10505/A 0.09018 ns (at most 0.09)
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN elm_slice (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The slice's bench ran the twelve runs of the bench list on the changed
top RTL and passed, and its mutation check left the same five survivors.

3 Top
=====

The top's synthesis gives 19,945 cells. The stages read:

=================================  ================  ================
Stage                              Setup at SS       Hold at FF
=================================  ================  ================
placement                          +52.0 ps          not read
tree stage                         +0.2 ps           +9.0 ps
global route                       +0.2 ps           +10.1 ps
=================================  ================  ================

The shift stage and the func repair were running at 01:40. Detailed
routing, the ECO, the final stage, sign-off and the own checks were not
reached.

4 Top trial on the placed slice's views
=======================================

While the slice routed, the top was built in a second clone by ``make``
with ``VIEW_SOURCE=3_place`` (run ``birzai_elm_ring_1``), from synthesis
through the ECO, to try the 1.1 top flow on the changed RTL. Global route
read +3.1 ps setup and +6.8 ps hold with no overflow, the func repair
+14.5 ps and +10.9 ps on the final global routes, and the detailed route
ended clean after 8 passes in 47 minutes:

.. code-block:: text

   20964. 5280. 4145. 161. 17. 5. 5. 0.

Its ECO read +0.9 ps setup and -17.2 ps hold on the routes, and abandoned
its repair. Those figures mean nothing for the real build, because the
placed slice's view gives each slice's ``core_clk`` pin the load of the
unbuffered clock net (742.7 fF), so the top's eight slice clock pins read
968 to 984 ps of slew.

5 Unchecked
===========

The top of the ring output change is not routed or signed off, and the
own checks were not run on this build.
