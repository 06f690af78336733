.. ============================================================================
.. birzai_elm_chain_1.rst : top delay chains kept whole, tap lanes
.. ============================================================================

===========================================================
birzai_elm chain 1: delay chains kept whole, and tap lanes
===========================================================

1 Result
========

Two attempts on the top's clock nets that leave M6-M7 after the trunk
cells were moved clear of the straps (record ``birzai_elm_clock_1``).
Both ran on the merged top of record ``merge_1`` (the flow of commit
bab7636 on the release build's placed top and slice views), from its
placed database.

* **Delay chains kept whole** (taken into the flow). The strap step had
  moved the buffers of a leaf's delay chain one by one, so that a chain
  stood on both sides of a strap row and the router joined its short
  nets on M3 beyond the check's 1 um pin reach. The step now lays out
  each chain in one row or one column, its buffers abutted in chain
  order, at the nearest span to its first buffer whose pins to other
  cells are clear of the straps. Routed, the top leaves 28 clock nets
  and 144.4 um of wire outside M6-M7, against 64 nets and 142.4 um in
  ``birzai_elm_clock_1``, and wire on M3 fell from 60.8 um to 18.3 um.
  Three trunks that run up the centre channel between the south slices
  hold 97.0 um of the rest on M5.
* **Tap lanes** (not taken into the flow). Each tap path through a gap
  between the slices, and each tap's first run from its root, took a lane
  of its own, one gcell apart. At global route the off-pair guides fell
  only from 112.3 um to 99.8 um on the same four nets, because
  legalization and the strap step put the lanes' buffers back into a few
  columns. The trial was stopped after global route.

The clock layer check still fails at the top. Neither change touches
the slice.

2 Delay chains
==============

``clock_equalize`` delays an early leaf by a chain of buffers at its
input, all created at the leaf's location and legalized around it. The
strap step of ``birzai_elm_clock_1`` then moved every trunk cell short of
M6 or M7 tracks alone, to the nearest clear site. A scratch script
measured, on each tree stage database, the gap between the two cells of
every net between two buffers of one chain (190 nets on the merged top,
379 on the release).

=======================================  =====  =====  =====  =====
Tree stage database                      >0.5   >1.0   >1.5   >2.0
=======================================  =====  =====  =====  =====
release (no strap step)                  106    25     2      0
merged top, strap step                   118    70     40     22
chain moved by one offset                63     24     8      3
chain in one row                         43     18     6      2
chain in one row or one column           2      2      2      2
=======================================  =====  =====  =====  =====

Moving a chain by one offset kept the legalized gaps, and a chain in one
row did not fit the 12 um channels, where the M7 straps stand. The
version taken lays a chain out in a row, left to right, or a column,
bottom to top, and tests only the pins of the chain's nets to other cells
against the straps, since the nets between its buffers stay within the
pin reach and need no clock layer. A chain that neither keeps clear moves
as placed, by one offset for all its buffers. The two nets left join a
chain to the chain of another leaf (``clkbuf_even_pair_169_0``), 2.9 um
apart.

.. code-block:: text

   clock tree: 341 of 979 trunk cells short of 7 tracks on M6 or M7, 172 delay chains abutted, 468 cells moved by 1.41 um on average, 0 left
   clock tree: 0 trunk cells short of 7 tracks after repair

3 Routed top
============

``make`` ran the stages from the tree to the ECO on the change, with the
detailed route at 6 threads in place of 14, beside the 1.1 build. The
route ended clean after 6 passes in 49 minutes, from 21,641 markers.

=========================  ======================  ======================
Stage (SS setup / FF hold)  ``birzai_elm_clock_1``  chains whole
=========================  ======================  ======================
tree stage                 -49.1 / -9.8 ps         -4.0 / +10.7 ps
global route               -0.9 / +5.0 ps          +7.5 / +10.7 ps
func repair, final routes  +14.5 / +8.0 ps         +14.1 / +12.0 ps
routed                     +4.7 / +4.6 ps          -15.8 / -5.4 ps
after the ECO              +4.7 / +4.6 ps          +18.3 / -5.4 ps
=========================  ======================  ======================

The first column is the release's top with the strap step, the second
the merged top, whose tree differs (record ``merge_1``). The routed setup
miss is the drain unit's counter path to ``head_ready_reg``, which the
ECO's flavour swaps closed (39 cells). The hold miss is a completion
input, ``cpl_data[53]`` to ``u_drain.east_q[57]_reg`` at FF, whose clock
comes through ``clkbuf_split_53`` (32.5 ps at FF), a split copy that the
tree stage had moved 32.8 um to its loads. The ECO's hold repair
inserted buffers on 24 nets; its route stopped once on DRT-1231, was
run again with the named net's wires destroyed, and ended with 259
markers, so the stage kept the database before the repair, at -5.4 ps.
The trial therefore misses hold at the top, and the ECO's hold repair
route is a weakness of the flow that this trial found.

.. code-block:: text

   eco: routed setup -15.8 ps, hold -5.4 ps, 1 slew or capacitance misses
   eco: 39 cells swapped for setup, setup 18.3 ps, hold -5.4 ps, 1 slew or capacitance misses
   eco: 24 nets rerouted
   eco: detailed route attempt 1 stopped (DRT-1231), 1 nets named
   eco: repair abandoned (detailed route ended with 259 markers), database before it kept

The project's clock layer check ran unchanged on the routed database.

==========================  ======  =======  =======  =======  =======  ========
Database                    Nets    M2 (um)  M3 (um)  M4 (um)  M5 (um)  Sum (um)
==========================  ======  =======  =======  =======  =======  ========
release                     48      2.5      13.9     313.6    268.4    598.4
``birzai_elm_clock_1``      64      2.7      60.8     59.0     19.8     142.4
chains whole                28      1.4      18.3     16.4     108.3    144.4
==========================  ======  =======  =======  =======  =======  ========

19 of the 28 nets are under 2 um. The long ones are the three trunks up
the centre channel between the south slices (x = 245.9 to 257.9 um):

.. code-block:: text

   outside the pair: clknet_tap_14_1 (46.85 um outside M6-M7)
   outside the pair: clknet_tap_late_5_2 (29.70 um outside M6-M7)
   outside the pair: clknet_leaf_9_core_clk (20.44 um outside M6-M7)
   outside the pair: clknet_leaf_4_core_clk (9.35 um outside M6-M7)
   outside the pair: clknet_2_0_0_core_clk_regs (5.84 um outside M6-M7)
   clock_layers birzai_elm: FAIL, 28 nets above the leaves leave M6-M7, 0 not routed

The merged top had them before the change too: its first global route
laid 47.3, 30.2 and 19.9 um of these three nets' guides off the pair
(7 nets, 136.2 um, against 4 nets and 112.3 um with the chains whole).

4 Centre channel
================

At y = 30 um the guides of the channel put four clock nets on the M7
gcell column from x = 247.38 um (``net46455``, ``clknet_0_u_dispatch.hold_clk``,
``clknet_tap_late_5_2``, ``clknet_tap_late_8_2``), each with the tree's
double-spacing rule, while the next M7 columns held none to two nets and
the channel's only M7 strap pair stands at 251.08 to 252.71 um.
``clknet_tap_14_1``, whose two buffers stand at x = 248.18 um, 52 um
apart, found that column full and was laid on M5. The taps of one root
all start at its buffer, and the tap repeaters of the channel stood in
five columns (up to eight in one).

The lane attempt gave each path through a gap, and each tap's first run,
the next lane out from its line, one gcell (0.57 um) apart and
alternately on either side, passing over a lane that would cross more of
the slices. The repeaters of the spine's east-west taps spread over their
lanes, and those of the channel's second repeaters too, but the first
repeaters of one root still stood in one column, and the strap step and
legalization moved the late taps' buffers back into the columns at
249.80 and 253.10 um. The first global route read:

.. code-block:: text

   trunk nets with off-pair guides over two gcells: 4, 99.8 um
     clknet_tap_14_1                          47.3
     clknet_tap_late_5_2                      30.8
     clknet_leaf_4_core_clk                   12.5
     clknet_leaf_9_core_clk                   9.1

Spreading the channel's trunks needs their cells held at their lanes
through legalization and the strap step, or the channel's M7 columns
planned per trunk. That is the next change to try.

5 Files
=======

The chain change is in ``flow/clock_tree.tcl`` (strap step). The lane
attempt was a scratch patch and is not in the repository.
