.. ============================================================================
.. birzai_elm_route_2.rst : top closure round, routed on the new slice
.. ============================================================================

==================================================
birzai_elm route 2: top rebuilt on the new slice
==================================================

1 Result
========

The top was rebuilt from synthesis on the views of the slice of run
``elm_slice_route_3``, with its leaves evened out in the tree stage, a
power grid that repeats with the slices, hold repair in shift mode, scan
chains that run through each slice before the top's flops, and the scan
ports on a nominal func budget. It routed clean in 59 minutes. Extracted,
it misses setup by 22.6 ps at SS inside the drain unit and hold by 14.3 ps
at FF, with 59 pins over the slew limit, against -13.7 ps, -5.2 ps and 315
pins in ``birzai_elm_route_1``. The ECO repair routed clean but made setup
far worse, so the top keeps its routed database.

2 Changes and their effect
==========================

**Scan order.** Each top chain now starts at its slice's scan output and
ends at the top's scan output, so layout rewires only ports and the
slices' scan inputs keep their RTL nets. The scan inputs then cross the
die to their slices, and the placed top missed by 48.6 ps from
``scan_in[4]`` at the lanes' 0.42 ns budget, and by 29.6 ps at
``scan_out[0]``. Neither port carries data in func mode, so both now take
a nominal 0.1 ns there, in the SDC and the sign-off budget alike. Placed
timing then met by 65.7 ps.

**Clock tree.** The tree stage delays every leaf whose sinks' mean
arrival, a slice's own insertion included, lies more than 15 ps before the
latest twentieth of the leaves, with a chain of BUFx4 at the leaf's input,
or behind the leaf where it also drives the tree. The slices' taps are
driven by BUFx16f every 60 um, and the leaves are BUFx12f. The following
table gives the leaf means before and after, at SS on estimated wires.

==========  ===============  ===============  =======  ==========
Clock       Leaves before    Leaves after     Target   Buffers
==========  ===============  ===============  =======  ==========
core_clk    464.4 to 604.1   541.9 to 604.1   556.8    323
ring_clk    148.0 to 505.5   494.7 to 609.3   498.8    199
==========  ===============  ===============  =======  ==========

The ring leaves overshot by up to 110 ps, and the ring tree then set the
core tree's root one buffer later to match it. The registers ended from
375.9 ps (a slice pin, before its own insertion) to 607.1 ps on core_clk
and to 620.4 ps on ring_clk, so the top's insertion is over its 600 ps
target. A scratch run on the first pass's placement had reached 480 to
567 ps on core_clk before the slice's ring tree was delayed to its core
tree. Setup after the tree's repair was -18.4 ps at SS and hold -14.7 ps
at FF.

**Power grid.** M7 and M9 repeat with the slices and M8 every 10.8 um
(record ``birzai_elm_ir_1``). The global route had no overflow (9.4% of
the capacity used).

**Hold in shift mode.** The shift step found -108.5 ps at SS and -75.1 ps
at FF and ended at +30.0 ps and +12.0 ps.

**Detailed route.** The following table gives the router's markers after
each pass, on 8 threads.

==========  ======  =====  =====  ===  ==  ==  ==  ==
Pass        0       1      2      3    4   5   6   7
==========  ======  =====  =====  ===  ==  ==  ==  ==
Markers     20,657  5,698  4,460  216  35  1   1   0
==========  ======  =====  =====  ===  ==  ==  ==  ==

**ECO.** On the extracted route the repair inserted 35 slew buffers,
resized 6 cells and inserted 350 hold buffers, and 398 nets were routed
again without a marker. Extracted, setup fell from -22.6 to -387.5 ps
and 101 pins were over the slew limit. Hold buffers at the south update
pins had been legalized far from them:

.. code-block:: text

   1   66.0  189.5  405.7 1294.3 ^ upd_data[59] (in)
   1    3.5   63.6  203.4 1497.7 ^ hold54201/Y (BUFx2_ASAP7_75t_R)

The ECO now keeps its repair only if neither setup nor hold gets worse,
and the top holds its repair back in ``flow/birzai_elm_eco.tcl``, so its
final database is the routed one. Legalizing the ECO's cells near their
pins is the next attempt.

3 Figures
=========

The following table gives the top at each stage. Setup is at SS and hold
at FF, on estimated wires up to the tree, on global routes after it, and
extracted from the route on.

==============  =========  =========  =========  ==================
Stage           Setup WNS  Setup TNS  Hold WNS   Note
==============  =========  =========  =========  ==================
placement       +65.7      0.0        not timed  19,125 synth cells
tree            -18.4      -174.8     -14.7
global route    -12.9      -12.9      +2.8       no overflow
shift hold      not timed  not timed  +12.0      shift mode
routed          -22.6      -39.7      -14.3      59 slew misses
ECO, rejected   -387.5     not kept   +9.5       101 slew misses
==============  =========  =========  =========  ==================

4 Sign-off
==========

``signoff run signoff/birzai_elm.toml`` on this database (record
``signoff_2``) passed 22 checks. Gate-level simulation, equiv, rtl,
clocks and IR drop (1.159% VDD and 1.203% VSS at the 299 and 336 feed
points) now pass. Slack fails on the two setup and two hold endpoints
above, electrical on 59 pins, and levels on the slice's own verdict.
Shift-mode hold, -286.4 ps in the first pass, is -6.5 ps, on the same two
scan inputs of the drain counters as in func mode.
