.. ============================================================================
.. birzai_elm_cts_2.rst : top clock trees within insertion, skew and slew
.. ============================================================================

=====================================================
birzai_elm clock tree 2: ring overshoot and tap slew
=====================================================

1 Result
========

The top's tree stage and global route were run again on the placed top of
``birzai_elm_route_3`` (its ``3_place.odb`` and the views of the closed
slice), at 4 threads, with the changes below to ``flow/clock_tree.tcl``
and ``flow/birzai_elm.tcl``. Insertion fell from about 750 ps to about
550 ps on both clocks, skew to about 50 ps, and no clock tree pin is over
60 ps at the tree stage. Every slice gets its ring clock pin from 3.8 to
24.4 ps after its core clock pin at SS (5.1 to 26.9 ps at global route).
Setup at global route is +12.1 ps at SS and hold +7.1 ps at FF, against
+7.6 ps and +0.2 ps before. The slice's flow is unchanged,
because every new step depends on a setting that only the top makes.
The stages after global route were not run, so the figures are from the
tree stage and the global route, not from the routed database.

2 Causes and fixes
==================

**Ring leaves overshot.** The equalizer kept its measured delay a buffer
from one clock to the next. The last core round added a single buffer,
so its gain over all the leaves measured 16.3 ps a buffer, and the ring
leaves were sized from that:

.. code-block:: text

   clock tree: core_clk round 2, 1 buffers, 16.3 ps a buffer, leaves 532.5 to 585.5 ps
   clock tree: ring_clk leaves 19, mean arrival 144.4 to 505.6 ps, target 498.9 ps
   clock tree: ring_clk round 0, 247 buffers, 24.4 ps a buffer, leaves 494.9 to 736.0 ps

A replay of the stage with the leaves printed showed every ring register
leaf 300 to 320 ps early and given 18 or 19 buffers, and
``clkbuf_1_0__f_ring_clk`` (one register, 354.5 ps early) 22 buffers,
which took it to 736.0 ps. A BUFx4 of the chain gives about 27 ps, so
each leaf got about seven buffers too many. The root delay then put six buffers ahead
of the core tree to meet the ring's mean. The step now starts at 26 ps
for each clock and is measured on the delayed leaves alone. Both clocks
are evened out to the later of their two targets, so no root delay is
needed.

**Late slices and late leaves.** The taps for the slice pins were chosen
with 0.4 ps/um, and only from the tree builder's ``clkbuf`` buffers,
which all lie behind its five delay buffers on the trunk (105 ps).
``u_slice7/core_clk`` reached 585.5 ps with its insertion, 37 ps after
the target, and the leaves cannot make a late pin earlier. The taps now
count 0.55 ps/um (measured on the 60 um chains) and a repeater beside the
tap, and the trunk's own buffers (``delaybuf``, ``wire``) are taps as
well. The far slices take their core clock ahead of the delay buffers.
A leaf still later than the target by more than the tolerance is hung on
the tap that brings it nearest the target from below. This moved three
leaves, among them the reset synchronizer's (588.0 ps) behind three
repeaters of a long branch.

**Tap slew.** ``clkbuf_0_ring_clk`` fed the first repeaters of the ring
chains 50 to 110 um away and reached 135 ps at their inputs. The repeater
count also came from an integer division, so taps of 60 to 120 um had
none. Each chain now starts with a repeater beside its tap, with real
division of the spacing, and its repeaters follow the L-shaped path that
crosses less of the slices. A trial with taps from a buffer at the ring
port ran its chains through the south slices, whose repeaters were
legalized far off the path, and reached 194 ps at global route, so that
buffer is no tap.

**Trunk slew.** Level-4 nets of ``core_clk_regs`` drove up to 15 leaf
buffers over 70 um and reached 118 ps at the leaves' inputs
(``clknet_4_5_0_core_clk_regs``). A tree net over 50 ps on placement
estimates is now split in two, and the far half gets a copy of its
driver, beside it for a trunk and at the registers' centre for a leaf.
A trial that put every copy at the centre of its half lengthened the
nets above, and the leaves' target rose from 516 to 580 ps. The ring
port, which drove 73 um to the root buffer at 73 ps, gets a buffer.

**Pairing.** The slice now takes its ring pin up to 33 ps after its core
pin, never before it. The pairing works on the pin arrivals and aims at
the middle of a window of 2 to 31 ps.

3 Figures
=========

Insertion and skew are from the project's own check
``scripts/clock_tree.tcl``, run flat with the slice's netlist and SPEF
on parasitics written from this session's estimates or global routes.
The slew is read at every pin of the traced tree. All figures are at SS,
and hold at FF as well. The following table gives the top before and
after.

=======================  ===============  ==============  ===============  ==============
Figure                   Tree, before     Tree, after     Route, before    Route, after
=======================  ===============  ==============  ===============  ==============
core_clk insertion       773.4 ps         547.6 ps        771.1 ps         546.8 ps
core_clk skew            110.5 ps         51.8 ps         105.9 ps         51.7 ps
ring_clk insertion       764.3 ps         561.5 ps        760.2 ps         561.2 ps
ring_clk skew            87.1 ps          53.0 ps         78.9 ps          52.0 ps
tree pins over 60 ps     40               0               49               10
worst tree slew          126.7 ps         56.9 ps         144.3 ps         70.8 ps
ring pin after core pin  -3.1 to 21.2 ps  3.8 to 24.4 ps  -0.6 to 22.3 ps  5.1 to 26.9 ps
setup WNS at SS          -24.4 ps         -26.1 ps        +7.6 ps          +12.1 ps
hold WNS at SS and FF    +0.7, -23.6 ps   +23.1, +7.6 ps  +7.8, +0.2 ps    +28.9, +7.1 ps
=======================  ===============  ==============  ===============  ==============

Setup and hold in the table are the stage's own figures after its
repair, setup at SS and hold at SS and FF. The check passes at FF and TT
as well, at both stages (at global route, core_clk 324.5 ps and 43.9 ps
at FF, ring_clk 330.3 ps and 44.2 ps). The tree stage inserted 1,158 hold
buffers against 466, because its hold repair now reaches its margin at
both corners. The global route had no overflow, and the area there is
92,705 um2 against 92,804 um2.

4 Open
======

Ten register clock pins are still over 60 ps at global route, from 60.1
to 70.8 ps (``u_dispatch.g_result[7].word[2]_reg/CLK``), on leaf nets
that were under the 50 ps split limit on placement estimates. Leaf nets
route as signals down to M2, while the estimates take the clock layers'
wire, which is the likely reason that the limit does not hold for them.
No run was made after this finding.

The detailed route, the func repair of the shift stage and sign-off were
not run, so ``signoff/pending`` keeps the figures of ``birzai_elm_route_3``.
The clock layer check was not run. The slice's flow was not run, since
every new step depends on ``clock_net_slew``, ``clock_tap_names``,
``clock_pair_window`` or ``clock_equalize``, which only the top sets, and
the default tap names match the same buffers as before.
