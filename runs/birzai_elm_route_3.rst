.. ============================================================================
.. birzai_elm_route_3.rst : top rebuilt from a clean checkout
.. ============================================================================

=====================================================
birzai_elm route 3: clean rebuild on the closed slice
=====================================================

1 Result
========

The top was built with ``make`` from the same clean checkout of commit
0e59407 as ``elm_slice_route_4``, on the views of that slice, from
synthesis to GDS. It routed with no marker in 43 minutes on 8 threads.
Setup at SS improved from -22.6 to -13.1 ps, hold at FF from -6.5 to
-2.9 ps, and slew and capacitance misses from 59 to 32. The ECO stage
holds its repair back at the top, so the routed database went on. Sign-off
is recorded in ``signoff_3``.

2 Changes and their effect
==========================

**Func repair on the final routes.** Read on the shift stage's routes, the
top had 35 slew or capacitance misses, setup -6.7 ps and hold -16.1 ps.
Three rounds took them to 25 misses, +8.9 ps and +11.0 ps. The top routes
the whole design again after each round, so setup moves between rounds.
The misses left are clock pins that the signal repair does not touch.

**Setup margin.** Repair aims 15 ps above zero, since the last build lost
10 ps from the global route to the detailed route. This build lost 22 ps
(+8.9 to -13.1 ps), on the drain unit's counter read and forwarding path
(``u_drain.counter_clean[8]_reg`` to ``u_drain.apply_value[28]_reg``),
which holds about 900 ps of logic in one cycle.

**Paired slice clock pins.** After the trees, each slice's earlier clock
pin got 2 to 9 delay buffers, and the routed pins came within 33 ps of
each other at SS (122 ps before). The following lines are from the routed
top at SS, with the slices' own insertion left out.

.. code-block:: text

   slice0 core_clk arrival max 453.4 min 380.1
   slice0 ring_clk arrival max 486.0 min 409.1
   slice7 core_clk arrival max 531.4 min 445.3
   slice7 ring_clk arrival max 539.1 min 454.4

Flat timing still misses shift-mode hold across a slice's two trees, now
by 75.8 ps at SS and in the other direction (``held_rdata`` under
``core_clk`` to ``access_rdata`` under ``ring_clk`` in ``u_slice0``). The
two trees share no path on the die, so hold sees the early arrival of
one tree against the late arrival of the other. With about 650 ps of
insertion and the grade derates that spread is about 100 ps, against
about 35 ps in the slice alone, which its hold repair covers. Pairing the
pins cannot remove it. What is left is to give the slice's paths between
its trees the top's spread as extra hold margin in its own shift-stage
repair.

**Ring leaf overshoot.** The tree stage evened out the ring leaves to
498.9 ps, and its first round left them between 494.9 and 736.0 ps. The
core tree was then delayed at its root by six buffers to the ring's mean,
so the insertion rose from 633.8 to 752.6 ps (core_clk) and from 601.6 to
749.8 ps (ring_clk). The overshooting leaf was not found in this run.

3 Figures
=========

The following table gives the top at each stage. Setup is at SS and hold
at FF, on estimated wires up to the tree, on global routes after it, and
extracted from the route on.

==============  =========  ==========  ==========  ==========
Stage           Setup WNS  Setup TNS   Hold WNS    Area (um2)
==============  =========  ==========  ==========  ==========
placement       +59.8      0.0         not timed   91,959
tree            -24.4      -107.6      -23.6       92,699
global route    +7.6       0.0         +0.2        92,804
shift hold      not timed  not timed   +11.4       92,817
func repair     +8.9       0.0         +11.0       92,854
routed          -13.1      -26.9       -2.9        92,854
==============  =========  ==========  ==========  ==========

The detailed router's markers fell as follows.

==========  ======  =====  =====  ===  ==  ==  ==  =  =
Pass        0       1      2      3    4   5   6   7  8
==========  ======  =====  =====  ===  ==  ==  ==  =  =
Markers     21,256  5,556  5,082  411  81  34  34  1  0
==========  ======  =====  =====  ===  ==  ==  ==  =  =

4 Clock checks
==============

The own checks on this database gave the following clock figures at SS.

==============  ===========================================================
Check           Result
==============  ===========================================================
clock tree      core_clk 752.6 ps insertion, 136.8 ps skew; ring_clk
                749.8 ps, 90.7 ps (targets 600 ps, 100 ps)
clock slew      35 pins over 60 ps, worst 118.6 ps at ``clkbuf_tap_1_1/A``
clock layers    62 nets above the leaves leave M6-M7
flat timing     func setup -13.1 ps at SS, func hold met at FF and TT;
                shift hold -75.8 ps at SS, -59.0 ps at FF, -47.7 ps at TT
SLVT share      1.9% of 44,826 cells (pass)
four-state      pass
==============  ===========================================================

The worst clock slew pins are the first repeaters of the tap chains to
the slice clock pins, which hang on a tree buffer that drives several such
chains. A probe gave each tap chain a repeater of its own beside its tap
(``birzai_elm_probe_2``, section 4): the tap pins then met the limit at
global route, and insertion rose by 20 to 70 ps.
