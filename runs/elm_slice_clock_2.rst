.. ============================================================================
.. elm_slice_clock_2.rst : clock trunk guides moved onto M5-M6
.. ============================================================================

==================================================
elm_slice clock 2: clock trunk guides onto M5-M6
==================================================

1 Result
========

Most stray guide segments of the slice's clock trunks lie in a gcell row
where M6 has no room, so FastRoute lays the trunk out of a pin on M4. The guides of these
nets can be rewritten from Tcl before the detailed route, and in the first
window and the last route below the detailed router followed 10 of the 11
moved segments onto M5-M6. As an ECO on the routed slice it does not fit,
because the detailed router passes over the whole die even when only 74
nets lack wires. Cut into windows, the route moved 2 of the 74 stray nets
onto the pair and cut a third from 27.8 to 6.0 um of M4, in 3 to 18
minutes a window. Half of the stray nets have no stray guide at all. The
flow is unchanged and the clock layer check still fails.

2 Cause
=======

The 74 stray nets of ``5_3_eco.odb`` hold 556.2 um of wire outside M5-M6
beyond the check's 1 um pin access reach. 38 of them have guide segments
off the pair that span more than one gcell, 167 segments in all and every
one on M4, and 470.3 um of the stray wire lies inside those segments. The
other 85.9 um lies outside any guide of its layer, in 119 pieces that the
detailed router laid. The remaining 36 nets leave the pair only through
such pieces, 61 of them with 30.6 um in all. 41 of those are stubs of 0.3
um or less, 10 are longer than 1 um, and 53 lie in the logic band north of
the RAM row (y above 51 um).

The M6 reservation bands take the middle third of every band period, and
the M6 strap pairs take most of the gcell rows that they cross. A gcell
row counts as closed here when these leave fewer than four M6 tracks in
the gcell row. The following table compares the stray segments with the M6
segments of the same nets.

=====================================  ==========  ============
Guide segments of trunk nets           Open row    Closed row
=====================================  ==========  ============
M4 segments off the pair (stray)       60          107
M6 segments                            306         9
=====================================  ==========  ============

Of the 107 closed rows, 96 lie in a reservation band and 11 in a strap
row. 55 of the slice's 167 gcell rows are closed, so FastRoute takes M6
where the row is open and the layer below where it is not. This also
explains why the nets stray when routed alone on an empty grid
(elm_slice_clock_1).

3 Guide correction
==================

The installed OpenROAD edits guides from Tcl. ``odb::dbGuide_create``
takes the net, layer, via layer, box and congestion flag, and
``odb::dbGuide_destroy``, ``getGuides`` and ``clearGuides`` remove and
list them. The detailed router reads them from the database (DRT-0157,
274,585 guides after the rewrite against 273,490 before).

Each guide segment off the pair that spans more than one gcell moves to
the pair layer of its direction. In a closed row the segment moves to the
nearest open row and gets an M5 leg at each end. At a pin gcell the via
stack from the old layer up to the pair is added, and single gcell guides
off the pair are dropped where the net has no pin. On the 74 nets this
moved all 167 segments in 6 s and left no guide segment off the pair. The
last route took a row as open only when blockages leave two thirds of it
and the routed wire of other nets leaves two M6 tracks of that free along
the segment.

4 Routes
========

Each route read a copy of ``5_3_eco.odb``, rewrote the guides of the stray
nets, removed their wires and ran ``detailed_route`` at 3 or 4 threads. A
watch stopped every session above 7.5 GB. The following table lists the
routes. Peak is the session's resident memory, and time is the session's,
or the time into pass 0 for a route that was stopped.

=================================  =====  ==========================  ==========  =======
Route                              Nets   Outcome                     Peak        Time
=================================  =====  ==========================  ==========  =======
whole die, every guide kept        74     stopped, pass 0 at 20%      8.2 GB      3:05
whole die, other guides set aside  74     stopped, pass 0 at 20%      8.4 GB      3:39
same, one pass of ``step_dr``      74     stopped by hand past 10%    6.0 GB      1:25
window 27.4 x 45.6 um              2      both on the pair            4.5 GB      3:22
window 58.1 x 27.9 um              2      one 27.8 to 9.0 um of M4    4.5 GB      14:48
same, stricter open rows           2      one 27.8 to 6.0 um of M4    4.9 GB      18:28
=================================  =====  ==========================  ==========  =======

With every guide kept, track assignment took all 219,479 wires of the
slice again, so the route starts over. With the guides of the other nets
set aside, it took only the 2,315 wires of the stray nets, but the first
pass still grew as fast as a full route (4.7 GB at 10% against 4.4 GB in
``5_2_route``). A single pass through ``drt::step_dr`` in rip-up mode 3
behaved the same. A route of the whole die therefore needs more than 7.5
GB even for 74 nets.

A window route cuts the die and the gcell grid to the window, sets the
guides of every other net aside so that their wires stand, and reads the
access points from the database (``-no_pin_access``). Pin access on the
cut die finds none for cells whose first copy lies outside it. In the
first window the router still stopped once on DRT-1231
(``u_lookup_pipe.root_branch_not_above[37]_reg/D``). That pin's net got
its own guides back and was routed with the two clock nets. A wire
signature of every net before and after shows that only those three nets
changed, and in the second window only ``clknet_0_core_clk_regs``.

5 Markers
=========

The routed database ends its own route with 0 markers. Read back, the
router finds markers between unchanged shapes. In the second window it
found 113 after pass 0 and 105 after pass 1, and 128 and 111 with the
stricter rows, all M1 or M2 spacing between the rails and nets that the
route did not touch. None names a rerouted net. In the first window one
marker was left, an M2 spacing between VSS and the unchanged via stack of
``clknet_0_core_clk_regs``.

6 Layers and timing
===================

The clock layer check was run on each window's database. The following
table gives the stray nets and the wire outside M5-M6 by layer.

=============================  ======  =======  =======  =======
Database                       Nets    M2 (um)  M3 (um)  M4 (um)
=============================  ======  =======  =======  =======
``5_3_eco.odb``                74      4.21     15.28    536.68
first window                   72      4.21     15.18    518.41
second window                  74      4.21     15.28    517.90
second window, stricter rows   74      4.21     15.28    514.87
=============================  ======  =======  =======  =======

In the first window ``clknet_3_5__leaf_core_clk_regs`` went from 18.19 um
of M4 and 0.10 um of M3 to 17.76 um of M6, and ``clknet_0_ring_clk`` lost
its 0.10 um of M4. In the second window the router left two M4 runs of
``clknet_0_core_clk_regs`` outside its guides, 3.0 um in a strap row where
the straps leave 0.28 um of M6, and 6.0 um from a pin whose segment had
moved one row down. With the stricter open rows the strap row run went
onto M6 and the 6.0 um run stayed on M4. The other net of that window,
``delaynet_1_core_clk``, strays by a 0.14 um stub and came back unchanged.

Timing was estimated on parasitics extracted with the kit's rules, with
the functional SDC at SS and FF, through the project's clock tree check
and a read of every clock tree pin. Clock pin slew moved by at most 0.9 ps
at SS and 1.1 ps at FF, and no clock pin arrival moved by more than 0.7
ps. The largest slew changes were at ``clkbuf_2_1_0_core_clk_regs/A``
(30.7 to 31.6 ps at SS, stricter rows) and ``clkbuf_3_0__f_ring_clk/A``
(34.7 to 33.6 ps at FF, first window). The worst clock pin slew stayed at
52.2 ps at SS. The following table gives the tree at SS.

=============================  ===============  ==========  ===============  ==========
Database                       core_clk         core_clk    ring_clk         ring_clk
                               insertion (ps)   skew (ps)   insertion (ps)   skew (ps)
=============================  ===============  ==========  ===============  ==========
``5_3_eco.odb``                246.6            27.3        213.8            8.9
first window                   246.6            27.3        213.4            8.9
second window                  247.0            27.6        213.8            8.9
second window, stricter rows   247.3            28.0        213.8            8.9
=============================  ===============  ==========  ===============  ==========

SS setup moved from +0.5 ps to +0.6 ps in the first window, to -2.9 ps in
the second and to -2.6 ps with the stricter rows, at
``probe_key[24]_reg/D``, whose data arrived 3.7 ps later in the second.
That path was not examined. Hold stayed at +24.6 ps or above at SS and at
+8.4 ps at FF. Sign-off was not run on any window's database.

7 Open
======

The correction was not run ahead of the detailed route stage, where the
router starts over anyway and the extra cost would be the rewrite alone.
That needs a whole detailed route of the slice (12.3 GB peak and 2 h 07
min at 8 threads in ``5_2_route``), which was not run. Whether the router
then keeps every moved segment on the pair is open, since it laid 6.0 um
of one net off its guides in the ECO. The 36 nets that stray only through
the router's own stubs need another remedy. Grouped into windows of at
most 1,800 um2 with two gcells to spare, the 74 nets need seven window
routes. No run was made at the top, whose pair is M6-M7. The markers that
the router finds on the routed database read back were not traced to their
source.
