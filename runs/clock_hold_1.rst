.. ============================================================================
.. clock_hold_1.rst : the ECO stage with clock nets held through its routes
.. ============================================================================

==========================================================
clock_hold_1: clock nets held through the ECO's routes
==========================================================

1 Purpose
=========

On the top of ``birzai_elm_ring_3`` the ECO stage's two repair routes
left 62 clock nets above the leaves off M6-M7, against 39 on the routed
database that the stage started from. This record gives the stage that
holds those nets through its repair routes (``flow/clock_hold.tcl``),
the trials that led to it, and its runs on the routed databases of
3d90ab0 at both levels: ``elm_slice_hold_1`` and ``birzai_elm_hold_1``.
No stage before the ECO was run again.

2 What the old stage changed
============================

The wires of every net were compared between the routed database and the
ECO database of the layout of record (``elm_slice_clean_4``,
``birzai_elm_ring_3``):

======  ======================  ======================  ==================
Level   Trunk clock nets        Leaf clock nets         Signal nets
======  ======================  ======================  ==================
slice   121 of 171 changed      39 of 357 changed       366 of 27,046
top     93 of 1,012 changed     9 of 306 changed        203 of 46,919
======  ======================  ======================  ==================

The router rerouted clock trunks far more than signal nets. The own
clock layer check (``scripts/clock_layers.tcl``), run on each database
with ``TOP_DB`` or ``SLICE_DB``, reads:

======  ==========================  ==========================
Level   Routed database             After the old ECO stage
======  ==========================  ==========================
slice   57 nets off M5-M6           61 nets off M5-M6
top     39 nets, 78.7 um off M6-M7  62 nets, 139.6 um off M6-M7
======  ==========================  ==========================

This is the check that fails before the mend: the stage added 4 slice
nets and 23 top nets to the list (25 top nets are new to it, and 2
left it).

3 Trials
========

Each trial ran ``make`` in a copy of the build of ``birzai_elm_ring_3``
at the commit named, the top with the slice's ECO database held old
(``-o build/elm_slice/5_3_eco.odb``), the slice in a second copy.

- 19283e0, held nets special with their wires copied as special wires:
  the router stopped at the start on the guides of every held net
  (DRT-0218, "Guide is not connected to design"), at both levels. The
  stage abandoned each repair and kept the database before it, so the
  top's final stage read func hold -4.0 ps at FF.
- f0dedf3, guides taken off and put back: both routes ran to the end
  (slice ``106. 65. 65. 6. 6. 0.``), then the router crashed writing its
  access points back (signal 11 in ``dbITerm::setAccessPoint``).
- ef7fc75, the held nets' pins made special too, their stored access
  points dropped: the slice's route ended clean, but none of its 171
  held nets had its own wire after it, so the stage's check abandoned
  the repair ("171 held clock nets changed"). The top's run was stopped
  by hand.
- b4502a1, each held net's wire detached for the route and attached
  again after it: both levels repaired and routed clean (sections 4
  and 5).

4 Slice, elm_slice_hold_1
=========================

``make build/elm_slice/6_final.odb`` at b4502a1, started 21:07 UTC:

.. code-block:: text

   eco: 4 drivers swapped to SLVT, setup 14.3 ps, hold 8.2 ps, 1 slew or capacitance misses
   eco: 1 nets rerouted
   eco: 171 clock nets above the leaves held
   106. 65. 65. 6. 6. 0.
   eco: 171 held clock nets unchanged, no clock net moved off M5-M6
   eco: repaired setup 14.1 ps, hold 8.2 ps, 0 slew or capacitance misses
   eco: shift at slow, setup 4793.1 ps, hold 30.7 ps
   eco: shift at fast, setup 4883.1 ps, hold 10.9 ps
   final timing at slow: setup WNS 14.4 ps, TNS 0.0 ps, hold WNS 16.6 ps, TNS 0.0 ps
   final timing at fast: setup WNS 128.1 ps, TNS 0.0 ps, hold WNS 8.2 ps, TNS 0.0 ps

The repair route took 7 min 19 s in 6 passes, against 1 h 41 min in 9
passes (``513.`` to ``0.``) with the old stage, and the repair left no
slew miss, where the old one left the two pending slew pins. The clock
layer check reads 57 nets off M5-M6 on the final database, as on the
routed one. The slice's views changed (clock pin capacitance and arcs by
up to about 0.7 ps); its LEF did not.

``signoff run signoff/elm_slice.toml -j 6`` (signoff 1.6d) gave SIGNOFF
FAIL, setup +14.4 ps, hold +8.2 ps:

.. code-block:: text

   FAIL  electrical   13 of 15 items passed, 63 s
           fail pending/slew/func/SS: nothing fails under the pending row elm_slice:electrical:slew/func/SS: remove the row
           fail pending/slew/shift/SS: nothing fails under the pending row elm_slice:electrical:slew/shift/SS: remove the row
   FAIL  routing      4 of 7 items passed, 598 s
           fail rules/Corner_Spacing/M3: 3 in build/signoff/elm_slice/routing/violations.txt: clknet_3_3__leaf_core_clk_regs and net9805 at 35.487 51.581 um, clknet_leaf_15_core_clk and net8408 at 45.819 67.579 um, clknet_leaf_7_core_clk and net11356 at 60.291 76.512 um
           fail rules/Corner_Spacing/M5: 1 in build/signoff/elm_slice/routing/violations.txt: clknet_1_0__leaf_core_clk and net9009 at 47.028 67.667 um
           fail rules/Lef58EolKeepOut/M4: 3 in build/signoff/elm_slice/routing/violations.txt: clknet_leaf_13_core_clk and net9030 at 47.398 66.720 um, clknet_leaf_13_core_clk and net9030 at 47.398 66.732 um, clknet_leaf_13_core_clk and net9030 at 47.398 66.744 um
   FAIL  drc          3 of 4 items passed, 773 s
           fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (60.29, 76.51) in elm_slice, (45.82, 67.58) in elm_slice, (35.49, 51.58) in elm_slice; stock blocks have none
   SIGNOFF FAIL elm_slice (not signed off): 25 passed; failed: routing, drc, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every one of the seven markers lies between a held clock trunk and a
signal net. Sign-off's routing check alone (``signoff run
signoff/elm_slice.toml --only routing``), run on the routed database
given as the final one, passes 5 of 5, so the markers come from the
repair route with the trunks held. The wires of three of the pairs are
the same as in the routed database as far as the comparison of section 2
reads them (path segments and vias, not the router's patches), so the
likely cause is that the router, which reported no marker, does not hold
its new wires and patches to the corner and end-of-line rules against a
special net's wires. That was not confirmed further.

5 Top, birzai_elm_hold_1
========================

``make build/birzai_elm/6_final.gds -o build/elm_slice/5_3_eco.odb`` at
b4502a1, on the slice views of ``elm_slice_clean_4``, from 21:07 UTC:

.. code-block:: text

   eco: 80 cells swapped for setup, setup 4.2 ps, hold -3.6 ps, 0 slew or capacitance misses
   eco: 67 cells new, resized or moved
   eco: 1012 clock nets above the leaves held
   56. 25. 20. 0.
   eco: 1012 held clock nets unchanged, no clock net moved off M6-M7
   eco: repaired setup 4.2 ps, hold 6.2 ps, 0 slew or capacitance misses
   eco: shift at slow, setup 4674.5 ps, hold 1.6 ps
   eco: 7 cells new, resized or moved
   9. 1. 1. 0.
   eco: 1012 held clock nets unchanged, no clock net moved off M6-M7
   eco: repaired setup 4674.5 ps, hold 12.3 ps, 0 slew or capacitance misses
   eco: shift at fast, setup 4815.8 ps, hold 8.3 ps
   final timing at slow: setup WNS 4.2 ps, TNS 0.0 ps, hold WNS 19.8 ps, TNS 0.0 ps
   final timing at fast: setup WNS 241.0 ps, TNS 0.0 ps, hold WNS 6.2 ps, TNS 0.0 ps

The two repair routes started from 56 and 9 markers, against 321 and
218 with the old stage, and the stage ended at 22:02. The clock layer
check on the final database reads 39 nets and 78.7 um off M6-M7, the
same nets and length as on the routed database: the stage added none.

The top was built on the slice views from before the mend, and the
slice's views changed (section 4), so ``make`` at b4502a1 would build the
top again from synthesis. Sign-off of this top and its own checks were
not run in this session. Sign-off's routing check alone (``--only
routing``) passes on it, 5 of 5 in 532 s.

6 Result
========

Holding the clock trunks keeps every clock net above the leaves where the
route stage left it at both levels (57 slice nets and 39 top nets off
their pairs, none added), and the repair routes end in minutes. The
slice built so fails sign-off on seven spacing markers between held
clock trunks and signal nets, which its routed database does not have,
so the layout of record stays that of
``elm_slice_clean_4`` and ``birzai_elm_ring_3``, built with the stage
before the mend.
