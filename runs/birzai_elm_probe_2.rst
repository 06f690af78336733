.. ============================================================================
.. birzai_elm_probe_2.rst : paired slice clock pins, func repair on routes
.. ============================================================================

=========================================================
birzai_elm probe 2: paired slice clocks and func repair
=========================================================

1 Result
========

The top's tree stage and the new func repair of the shift stage were
tried on the placed top of ``birzai_elm_route_2`` (its database and the
slice views it was built on), from the tree stage through the shift
stage, at 4 threads. Every slice now gets its ring and core clock within
12 ps of each other, and setup and hold at global route meet at every
corner (+12.4 ps at SS, +11.8 ps hold at FF). 20 clock pins remain over
the 90 ps slew limit. The probe rests on the old slice views, so its
figures are estimates, and it was not routed.

2 Paired slice clock pins
=========================

Shift mode drives both clock ports from one tester clock, and the slice
times the paths between its two trees from one port arrival. The routed
top delivered each slice's ``ring_clk`` pin 29 to 122 ps before its
``core_clk`` pin (``u_slice7``: 290.6 ps against 412.1 ps at SS), and
flat timing missed shift-mode hold inside ``u_slice7`` by 91.4 ps.

A first trial evened out both clocks' leaves to one target, the later of
the two clocks' latest twentieths. The ring leaves overshot it by up to
133 ps, the core tree was delayed at its root to the ring's mean, and the
slice pins were still 23 to 134 ps apart. It was not kept.

The kept change balances each slice's pair of pins last, after both trees
and the root delay are built. The earlier pin gets a chain of delay
buffers ahead of its own buffer. The following table gives each slice's
arrival with its own insertion at SS, on placement estimates.

=======  ==============  ==============  ======  ==============  ==============
Slice    core before     ring before     Chain   core after      ring after
=======  ==============  ==============  ======  ==============  ==============
0        573.6 ps        500.5 ps        3       573.7 ps        582.6 ps
1        585.9 ps        552.4 ps        1       586.0 ps        579.7 ps
2        587.7 ps        549.0 ps        1       587.8 ps        576.1 ps
3        594.9 ps        538.6 ps        2       595.0 ps        594.0 ps
4        578.3 ps        501.4 ps        3       578.4 ps        585.7 ps
5        578.8 ps        516.2 ps        2       578.9 ps        569.8 ps
6        587.1 ps        512.5 ps        3       587.2 ps        594.6 ps
7        630.8 ps        494.8 ps        5       630.9 ps        633.6 ps
=======  ==============  ==============  ======  ==============  ==============

Setup and hold after the tree's repair are unchanged (-18.4 ps at SS,
+6.7 ps hold at SS and -14.7 ps at FF before the global route's repair).
The level balancing of the tree builder (``clock_balance_levels``) was
also turned off in a trial. The tree came out the same.

3 Func repair on the final routes
=================================

The shift stage routes the design again and repairs shift-mode hold, and
its routes become the detailed router's guides. Func timing was not read
on them before. Read there, the probe had 39 slew or capacitance misses,
setup +10.3 ps and hold +5.1 ps. Three rounds of slew, setup and hold
repair, each followed by a new global route, gave the following.

=========  ======  ========  ========
Round      Misses  Setup     Hold
=========  ======  ========  ========
before     39      +10.3     +5.1
1          21      -1.3      +9.5
2          22      +9.3      +9.9
3          20      +12.4     +11.8
=========  ======  ========  ========

The top routes the whole design again after each repair (the incremental
router stopped it before), so setup moves between rounds. The 20 misses
left are clock pins, mostly the first repeater of each tap chain to a
slice clock pin (``clkbuf_tap_1_1/A`` at 143.6 ps), which the signal
repair does not touch.

4 Tap repeaters
===============

A second probe gave each long tap chain a repeater of its own beside its
tap, so that a tree buffer feeding several chains drives no long wire.
The tap repeaters then met the slew limit at global route, and 11 misses
remained after the func repair (20 before), all at the inputs of leaf
buffers under one trunk net (``clkbuf_leaf_47_core_clk_regs/A`` at
114.0 ps). Insertion rose by 20 to 70 ps at the slice pins (``u_slice7``
core 704.6 ps against 630.9 ps), so the change was not taken into the
flow.
