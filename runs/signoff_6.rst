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
only on the two data pins of the pending rows. The top routed clean and
reached its GDS at 02:23, but its sign-off gives SIGNOFF FAIL on hold in
three mode and corner pairs (worst -13.0 ps) and on three recorded
figures, and the own flat timing check fails on hold too. The ECO stage
had found the func hold miss and abandoned its repair through a flow
defect, and it never timed shift mode (section 3). The run ended at 03:12
with the working session, in the own checks.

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
func repair, final global routes   +13.1 ps          +12.0 ps
detailed route, extracted          -7.7 ps           -3.6 ps
ECO, kept database                 +4.2 ps           -3.6 ps
final, one corner a session        +4.2 ps           -4.0 ps
=================================  ================  ================

The shift stage read +6.6 ps of shift hold at SS and +11.6 ps at FF on
the global routes. The detailed route ended clean after 6 passes in
38 min:

.. code-block:: text

   19380. 4711. 3814. 215. 8. 0.

The ECO swapped 80 cells of the worst setup paths to SLVT and kept that
database (+4.2 ps). Its hold repair then buffered 23 endpoints, and the
stage abandoned it as "nothing repaired": the resizer removes the wires
of each net whose pins it changes, and the stage listed only nets with
wires for rerouting, so it found none. The ECO also read func mode only,
so it never timed shift hold. The trial ``birzai_elm_ring_1`` had
abandoned its hold repair with the same line. Run ``birzai_elm_ring_3``
repeats the ECO with both faults mended.

.. code-block:: text

   FAIL  slack        27 of 30 items passed, 150 s
           fail hold/func/FF: -0.00397 ns (at least 0), cpl_data[48] to u_drain.east_q[52]_reg/D; 16 of 10491 endpoints miss, by 0.0259 ns in all
           fail hold/shift/SS: -0.01301 ns (at least 0), ring_in_data[29] to u_ring_head.in_data[29]_reg/D; 3 of 10496 endpoints miss, by 0.01879 ns in all
           fail hold/shift/FF: -0.003655 ns (at least 0), cpl_data[48] to u_drain.east_q[52]_reg/D; 15 of 10496 endpoints miss, by 0.02118 ns in all
   FAIL  record       20 of 23 items passed, 0 s
           fail cell_area_um2: 5956.1, recorded as 6084.8 (within 122)
           fail hold_slack_ns: -0.01301, recorded as 0.007322 (within 0.0189)
           fail wire_length_um: 6.1044e+05, recorded as 6.2375e+05 (within 1.25e+04)
   SIGNOFF FAIL birzai_elm (not signed off): 27 passed; failed: slack, record; open: levels; not applicable: frozen, antenna, rebuilt, faults

Every other check of the top passed, drc included (1,622 s), but
``levels``, which is open while the slice is. In shift
mode both clock ports carry one clock, and each ring input register
captures on the ring tree against an input delay counted from the mean
arrival of the core tree, 123 ps earlier at SS.

The own checks that ran before the session ended gave:

- grade set-up, SLVT share (2.6% top, 1.9% slice), clock slew (top
  52.3 ps, slice 57.4 ps at SS) and clock tree (core_clk 571.0 ps and
  94.5 ps, ring_clk 595.1 ps and 72.6 ps) pass;
- clock layers fails, 61 slice nets off M5-M6 and 39 top nets off M6-M7;
- flat timing fails on hold: -6.9 ps in func at FF (on the same
  completion port registers, 2.9 ps worse than sign-off) and -8.7 ps in
  shift at SS (``u_ring_head.in_data[29]``); setup passes everywhere;
- scan shift passes in the slice. The top's scan shift, four-state and
  spread IR checks were not reached.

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

The top's own scan shift, four-state and spread IR checks were not run
on this build. Its ECO is run again in ``birzai_elm_ring_3``.
