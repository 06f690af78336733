.. ============================================================================
.. signoff_5.rst : make signoff from a clean checkout of the 1.1 flow
.. ============================================================================

===============================================================
Sign-off 5: the 1.1 flow from a clean checkout, slice only
===============================================================

1 Result
========

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of
commit bab7636, which holds every change after release 1.0 up to the
merged trials of record ``merge_1``, with an empty build folder, from
23:44 UTC. The slice is run ``elm_slice_clean_3``.

The run does not fit a working session. The slice alone took 4 h 37 min,
against 2 h 4 min for release 1.0: its detailed route took 2 h 42 min in
19 passes (1 h 33 min in 1.0), and its ECO's repair route 1 h 40 min. The
top's build had reached placement when the run was stopped at 04:31,
since it could not have reached sign-off before the session ended. The
slice's sign-off, which ``make signoff`` runs beside the top's build, had
ended by then.

The slice does not sign off: SIGNOFF FAIL, with 26 checks passed and two
failed. ``electrical`` finds two data pins over the 90 ps slew limit at
SS, and ``record`` finds five bench figures missing from
``runs/signoff.csv`` (section 3). Its own checks, run by hand on the same
files, pass but for clock layers: the leaf split of the tree stage brings
the worst clock pin to 57.4 ps at SS, where the trial of record
``elm_slice_clock_5`` read 66.8 ps, and 61 clock nets still leave M5-M6,
with 263.4 um of wire outside the pair against 556.2 um in 1.0.

2 Slice build
=============

The stages read as follows at SS (setup) and FF (hold), each after its
repair, with the release build beside it.

==========================  ======================  ======================
Stage                       ``elm_slice_clean_2``   ``elm_slice_clean_3``
==========================  ======================  ======================
tree stage                  not kept                +27.4 / +5.0 ps
global route                -13.4 / +12.0 ps (1)    +13.6 / +3.4 ps
func repair, final routes   not kept                +25.0 / +12.0 ps
routed                      -3.1 / +6.3 ps          +14.3 / +8.2 ps
final, one corner a session +0.5 / +8.4 ps (2)      +15.0 / +8.2 ps
==========================  ======================  ======================

(1) From record ``merge_1``. (2) Record ``elm_slice_timing_1``, where the
release build's own final stage read -3.1 ps over two corners.

The stages up to the func repair took 10 minutes. The tree stage kept all
272 tree cells that fell in the M6 band rows out of them, and split 31
row gate leaves over 40 um. The detailed route started at 17,320 markers
and gave 17,320, 4,575, 3,989, 360, 114, 75 and 71 in its first seven
passes, the counts of the merged slice of record ``merge_1`` (built from
the release build's placed slice on commit f7499bb). That suggests that
the placed slice and the stages before the route came out the same in
both, but their databases were not compared. Its later passes
ran on one thread for 5 to 20 minutes each, around a few markers:

.. code-block:: text

   17320. 4575. 3989. 360. 114. 75. 71. 50. 42. 42. 11. 10. 10. 1. 1. 1. 12. 12. 0.
   [INFO DRT-0267] cpu time = 11:26:21, elapsed time = 02:41:23, memory = 12193.00 (MB), peak = 16664.20 (MB)

At pass 10 the markers lay at x = 44.8 to 48.9 um, y = 62.9 to 68.0 um,
beside six row clock gates (``g_row[34]`` to ``g_row[45]``) that stand
between 66.4 and 67.5 um, just below the M6 band from 68.835 um, which
the band rule had kept them out of. Padding the clock gates there made the
route converge more slowly (record ``elm_slice_pad_1``), so the cause of
the slow passes is not yet shown.

The ECO swapped four slew drivers to SLVT, which left one data pin over
the flow's slew bound. Its repair then buffered one net. The repair
route passed over the whole slice again: 513 markers at its first pass,
and 498, 492, 73, 35, 8, 3, 3 and 0 after it, again on one thread for
most of the last passes, so the repaired database was kept at 04:17.

.. code-block:: text

   eco: routed setup 14.3 ps, hold 8.2 ps, 6 slew or capacitance misses
   eco: 4 drivers swapped to SLVT, setup 14.3 ps, hold 8.2 ps, 1 slew or capacitance misses
   eco: 1 nets rerouted
   eco: repaired setup 13.9 ps, hold 8.2 ps, 2 slew or capacitance misses
   eco: repaired database kept
   final timing at slow: setup WNS 15.0 ps, TNS 0.0 ps, hold WNS 16.4 ps, TNS 0.0 ps
   final timing at fast: setup WNS 128.0 ps, TNS 0.0 ps, hold WNS 8.2 ps, TNS 0.0 ps

3 Slice sign-off
================

The run with ``--release`` gave:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 62 s
           fail slew/func/SS: 2 pins over; worst place10501/A 0.09192 ns (at most 0.09), place10505/A 0.09018 ns (at most 0.09)
           fail slew/shift/SS: 2 pins over; worst place10501/A 0.09192 ns (at most 0.09), place10505/A 0.09018 ns (at most 0.09)
   FAIL  record       17 of 18 items passed, 0 s
           fail listed: 5 figures are not in runs/signoff.csv (--record writes them): bench_closed_add, bench_closed_add_borrowing, bench_closed_error, bench_closed_release, bench_closed_release_last
   SIGNOFF FAIL elm_slice (not signed off): 26 passed; failed: electrical, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Both slow pins are at the end of long two-pin nets along the M6 band from
52.95 to 58.245 um: ``place10502`` (BUFx3) at x = 23.5 um drives
``place10501`` 59.9 um away, and ``wire16964`` (BUFx2) at 39.4 um drives
``place10505`` 44.5 um away. The same files without the ECO's repair, the
swapped database, failed on one of them (``place10505/A``, 91.1 ps) in a
scratch copy. The slice's stage repairs keep a 20% slew margin on
estimated and global-route parasitics, and the misses appear only on the
detailed routes. Read on the final global routes of the func stage
(``5_1_shift.odb``, routed again in a scratch session), the two pins are
at 63.1 and 64.2 ps, so detailed routing made them 1.41 to 1.46 times
slower. The top repairs its final global routes against 72 ps
(``route_slew_limit``), which the slice does not set, but 72 ps would not
have caught these two. The ECO repairs with no margin.

The five bench figures are the closed times per update kind that the
bench has given since the check ``update_closed_time`` was added, and
they had not been written to ``runs/signoff.csv``. A run of the bench
check alone with ``--record`` at each level has now written them.

The other figures: setup +15.0 ps, hold +8.2 ps, power 28.19 mW at TT,
IR check passed. The lock check was not applicable, because the clean
clone had no specification lock beside it.

4 Own checks
============

``make own-checks`` of ``make signoff`` was never reached. The slice's
checks were run by hand on sign-off's files of this build, with
``CHECK_DESIGNS=elm_slice``.

.. code-block:: text

   grade_check elm_slice func SS: pass, derates and limits in force, sign-off's build/signoff/elm_slice/timing/func/SS/effective.sdc agrees
   slvt_share elm_slice: 27201 cells (L 21998, SL 515, R 4688), SLVT 1.9% (limit 35%), utilization 64.3% of the core (cells and macros)
   clock_layers elm_slice: FAIL, 61 nets above the leaves leave M5-M6, 0 not routed
   clock_slew elm_slice func SS: 4696 pins, worst 57.4 ps at clkbuf_0_u_tree_regs.g_row[46].gated_clk/A, limit 60 ps, 0 unannotated drivers
   clock_tree elm_slice SS: core_clk  3341 pins  insertion  247.9 ps (target 350)  skew   31.9 ps (target 80)
   clock_tree elm_slice SS: ring_clk    99 pins  insertion  244.4 ps (target 350)  skew   10.2 ps (target 80)
   scan_shift elm_slice: pass, 2 chains

The grade check passed in all six sessions, and clock slew in both modes
at every corner. The clock nets off M5-M6 compare as follows.

=============================  ======  =======  =======  =======  ========
Database                       Nets    M2 (um)  M3 (um)  M4 (um)  Sum (um)
=============================  ======  =======  =======  =======  ========
``elm_slice_clean_2`` (1.0)    74                                 556.2
``elm_slice_clock_5``          70                                 247.4
``elm_slice_clean_3``          61      6.0      12.6     244.7    263.4
=============================  ======  =======  =======  =======  ========

42 of the 61 nets are under 2 um. The longest are the row gates' own
tree nets (``clknet_0_u_tree_regs.g_row[53].gated_clk`` 33.3 um,
``g_row[39]`` 33.1 um, ``g_row[35]`` 26.8 um) and
``clknet_3_6__leaf_core_clk_regs`` (25.9 um), all on M4.

5 What follows
==============

* The clean run needs about 8 hours as it stands, so the slice's route
  and ECO must become faster before ``make signoff`` can end in a
  session. Padding the clock gates did not help (record
  ``elm_slice_pad_1``). Without the band rule the route took 1 h 2 min,
  but the trunks strayed more than twice as far off M5-M6 (record
  ``elm_slice_band_1``).
* The slice's two slow data pins need a repair that holds on detailed
  routes, and the ECO's repair route should not pass over the whole slice
  for one net.
* The top of the 1.1 flow has not been built by ``make`` from a clean
  checkout.
