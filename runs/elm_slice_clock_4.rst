.. ============================================================================
.. elm_slice_clock_4.rst : clock nets known to the first global route
.. ============================================================================

==========================================================
elm_slice clock 4: clock nets known to the first route
==========================================================

1 Result
========

The slice's only full global route runs before the constraints are read,
so FastRoute finds no clock net and lays the clock trunks with the signal
range M2-M6. ``set_routing_layers -clock M5-M6`` has therefore never bound
the slice's trunks, and the incremental routes after repair keep them. A
trial that reads the constraints before the first route gave the router
496 clock nets, and the trunk guides left M4 except at the pins. The
detailed router still laid M4 on the trunks, so the clock layer check
fails with 76 nets and 718.9 um outside M5-M6, against 74 nets and
556.2 um in the flow. The trial's routed slice reads +15.6 ps setup at SS
against -3.1 ps in the flow, but its sign-off failed on the slew of three
register clock pins that its ECO could not repair. The flow is unchanged,
because the trial does not close the check and the top was not built on
it.

2 Cause
=======

FastRoute takes its clock nets from the SDC's clocks. The global route
stage (``flow/global_route.tcl``) runs its first route, then reads the
constraints and repairs on incremental routes. The following lines are
from the stage logs of ``elm_slice_clean_2`` and of the trial.

.. code-block:: text

   flow:  [INFO GRT-0019] Found 0 clock nets.
   trial: [INFO GRT-0019] Found 496 clock nets.

The 496 are the 170 nets above the leaves and the 326 leaf nets that the
clock layer check traces. A scratch session routed the slice's
``4_cts.odb`` once each way with the stage's settings and summed the guide
boxes of the 170 nets above the leaves by layer (length plus width of
each box). The M3 figure is the pin gcells alone.

=========  ==================  ==================
Layer      constraints after   constraints first
=========  ==================  ==================
M3         718 um              718 um
M4         1,719 um            718 um
M5         3,389 um            5,222 um
M6         1,241 um            2,452 um
=========  ==================  ==================

3 Trial
=======

A scratch clone of commit 76965d7 took the slice's databases up to the
tree stage from the clean build of ``signoff_4`` and moved
``read_constraints`` ahead of the first ``global_route``. ``make`` then
ran the global route, shift and func stages and detailed routing at 10
threads. The route ended clean after 8 passes in 1 h 9 min, against 12
passes and 1 h 33 min at 14 threads in ``elm_slice_clean_2``. The
following table compares the stages at SS (setup) and FF (hold).

==============================  ==================  ==================
Stage                           elm_slice_clean_2   trial
==============================  ==================  ==================
global route, before repair     -35.8 / +1.2 ps     -28.7 / -8.5 ps
global route, after repair      +8.5 / -33.7 ps     -46.0 / -21.1 ps
func repair on final routes     -13.4 / +12.0 ps    +15.5 / +12.0 ps
routed                          -3.1 / +6.3 ps      +15.6 / +8.3 ps
slew or capacitance misses      2                   8
==============================  ==================  ==================

The global route stage reads worse after its repair in the trial. Its
worst path is the input ``su_valid`` to ``probe_key[30]_reg``, whose port
budget counts from ``row_key[1435]_reg`` at 250.2 ps while the capture
register's clock arrives at 191.8 ps. The budget's reference register is
chosen by the mean clock arrival when the SDC is read, which in the trial
is before any wire exists. The shift and func stages read the SDC again
on their own routes, and the func repair ends 28.9 ps better than the
flow's. The routed trunks on M5-M6 are the likely reason, since the clock
wire estimate of every stage already assumes M5.

4 Layers
========

The project's clock layer check was run unchanged on the trial's routed
database.

=======================================  ======  =======  =======  ========  ========
Database                                 Nets    M2 (um)  M3 (um)  M4 (um)   Sum (um)
=======================================  ======  =======  =======  ========  ========
``elm_slice_clean_2`` ``5_3_eco.odb``    74      4.21     15.28    536.70    556.19
trial ``5_2_route.odb``                  76      4.42     10.49    704.00    718.91
=======================================  ======  =======  =======  ========  ========

With no M4 guide left beyond the pins, every stray M4 piece lies outside
the guides of its layer. A scratch script compared each M4 piece of
1 um or more on the nets above the leaves with the M6 obstructions and
supply wires above it.

=======================================  ==========  ===============  ===============
Database                                 M4 pieces   under an M6      else under an
                                         (um)        band (um)        M6 strap (um)
=======================================  ==========  ===============  ===============
``elm_slice_clean_2`` ``5_3_eco.odb``    545.8       348.9            39.0
trial ``5_2_route.odb``                  713.4       485.6            34.4
=======================================  ==========  ===============  ===============

The bands take a third of the slice's height but hold two thirds of the
stray wire. A trunk that joins two cells in a band row has no M6 above
them, so the router turns to M4 rather than climb out of the band on M5.
In ``elm_slice_clean_2``, 215 of the 497 cells on the nets above the
leaves overlap a band row, and 161 of the 170 nets have such a cell,
among them 73 of the 74 stray nets. Keeping the tree's buffers and clock
gates out of the band rows, so that the trunks cross the bands on M5
only, is the next step to try, together with this change. It needs a new
build of both levels.

5 Top
=====

A scratch session routed the top's ``4_cts.odb`` with the constraints
read first. The top's stage already routes again after its repair, with
1,291 clock nets known, so its trunks get the clock range there. Some of
its strays kept M4 and M5 guides all the same, for example
``clknet_2_0_0_core_clk_regs``, with 90 um of M4 guides and no M6 or M7
guide, on three buffers in the spine. Their cause was not found.

6 Sign-off of the trial
=======================

The trial went on through the ECO, final and GDS stages, and ``signoff
run`` ran on its files with its own output folder. The ECO swapped six
drivers to SLVT and left 3 slew misses, and its repair stopped twice in
detailed route on a RAM pin without an access point
(``u_sram_rec_high.u_ram/rd_out[13]``, DRT-1231), so it kept the swapped
database. Sign-off failed on those misses.

.. code-block:: text

   fail slew/func/SS: 3 pins over; worst row_key[1801]_reg/CLK 0.1033 ns (at most 0.09), row_key[1835]_reg/CLK 0.0943 ns (at most 0.09)
   fail slew/func/TT: 100.98 ps (at most 60), row_key[1801]_reg/CLK; 3 of 3434 pins over
   fail setup_slack_ns: 0.019597, recorded as 0.000466 (within 0.0189)
   SIGNOFF FAIL elm_slice (not signed off): 26 passed; failed: clocks, electrical, record; not applicable: frozen, antenna, rebuilt, levels, faults

The pins over the limit hang on one leaf net of a row clock gate
(``clknet_2_2__leaf_u_tree_regs.g_row[52].gated_clk``, 9 pins, 103 um
on M2 to M5). The record check fails only because setup is better than
the recorded figure. Setup reads +19.6 ps and hold +11.1 ps, against
+0.5 ps and +8.4 ps for ``elm_slice_clean_2``, and power is 28.21 mW
against 28.19 mW.

7 Not checked
=============

No top was built on the trial's slice, and the trial's own checks other
than the clock layer check were not run. Why the leaf net above routes
long in the trial was not traced.
