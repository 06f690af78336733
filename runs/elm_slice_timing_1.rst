.. ============================================================================
.. elm_slice_timing_1.rst : flow timing against sign-off, corner derates
.. ============================================================================

=====================================================
elm_slice timing 1: flow timing against sign-off
=====================================================

1 Result
========

The release slice of ``elm_slice_clean_2`` reads -3.1 ps of setup at SS
in the flow's final stage and +0.466 ps in sign-off. The whole 3.6 ps is
the port budget's reference register. The SDC takes it from
``at_mean_arrival``, which ranks every register by its largest distance
from the mean arrival over all loaded corners. The final stage loads SS
and FF together and so takes ``row_key[1175]_reg``, while sign-off times
SS in a session of its own and takes ``key_read_select[44]_reg``, which
is 3.6 ps earlier at SS. Cells, parasitics, derates, uncertainty and the
driving cell are the same in both.

The same two-corner sessions time FF with the SS grade derates. The
fast corner's hold on the worst path reads +6.3 ps against +8.4 ps with
the FF derates, so hold repair has seen 2.1 ps less margin there than
the path has.

The flow now reads its final timing one corner a session, which gives
sign-off's figures exactly, and the steps that read FF take the FF grade
derates. The release slice then reads +0.5 ps of setup in both, with no
change to its layout, and the top reads sign-off's +3.6 ps setup and
+6.2 ps FF hold, where the flow read +3.7 ps and +3.0 ps. Hold repair
with the FF derates and a setup margin took 35% fewer hold buffers in a
trial of the top's tree stage at the same worst setup, and the slice's
stages up to the final global routes came out at +23.6 ps of setup
against -13.4 ps. No level has been built through with the new flow.

2 Worst setup path
==================

The worst path runs from ``su_valid`` to ``probe_key[24]_reg/D``. The
following table compares it in the flow's final report
(``build/elm_slice/reports/6_final_timing.txt``) and in sign-off's
``timing/func/SS/setup.rpt``.

==============================  =======================  =======================
Item                            Flow, SS and FF loaded   Sign-off, SS alone
==============================  =======================  =======================
Reference register              ``row_key[1175]_reg``    ``key_read_select[44]_reg``
Reference clock arrival         231.0 ps                 227.4 ps
Input delay                     600.0 ps                 600.0 ps
Data path, 11 cells             251.4 ps                 251.5 ps
Capture clock arrival           1123.7 ps                1123.7 ps
Uncertainty, setup time         28.0 ps, 16.4 ps         28.0 ps, 16.4 ps
Slack                           -3.1 ps                  +0.5 ps
==============================  =======================  =======================

Every cell of the data and capture paths has the same master, load and
delay to 0.1 ps, so the flow's extraction and derates agree with
sign-off's at SS. Both drive the input from ``BUFx4_ASAP7_75t_R``. The
launch side differs only because it is the clock path of another
register.

3 Sessions compared
===================

Scratch sessions read the final database and SPEF of ``elm_slice_clean_2``
as ``flow/final.tcl`` reads them, with each set of corners. The following
table gives the reference register that the SDC chose and the slacks.

=====================  ============================  ===========  ==========
Corners loaded         core_clk reference            SS setup     FF hold
=====================  ============================  ===========  ==========
SS and FF (the flow)   ``row_key[1175]_reg``         -3.09 ps     +6.27 ps
SS alone               ``key_read_select[44]_reg``   +0.47 ps     not loaded
FF alone               ``row_key[1465]_reg``         not loaded   +8.37 ps
Sign-off               as SS alone, FF alone         +0.466 ps    +8.365 ps
=====================  ============================  ===========  ==========

The single-corner sessions also give sign-off's other two figures, SS
hold +24.64 ps and FF setup +119.12 ps.

4 Derates at FF
===============

``grade.tcl`` sets the derates of ``::flow_corner``, which ``flow/open.tcl``
leaves at slow in every session. In a session with both corners the FF
paths are therefore timed with 1.09 on late data, 1.11 on late clock and
0.95 on early clock, instead of 1.05, 1.05 and 0.92. The worst FF hold
path (``row_key[538]_reg`` to ``row_key[405]_reg/SI``) shows it cell by
cell. The following table gives three of its delays.

=======================================  ===========  =========  =====  ==============
Arc                                      SS and FF    FF alone   Ratio  Derates
=======================================  ===========  =========  =====  ==============
``clkbuf_0_core_clk``, launch (early)    14.54 ps     14.08 ps   1.033  0.95 for 0.92
``clkbuf_0_core_clk``, capture (late)    17.58 ps     16.63 ps   1.057  1.11 for 1.05
``row_key[538]_reg`` CLK to QN (early)   28.56 ps     28.56 ps   1.000  0.95 both
Reconvergence pessimism                  8.28 ps      7.36 ps
Slack                                    +6.27 ps     +8.37 ps
=======================================  ===========  =========  =====  ==============

OpenSTA keeps derates in the mode's constraints, so they cannot differ
between the corners of one mode. A derate on a fast library's cell had no
effect, because the derate is looked up on the linked (SS) cell. Two modes
were tried with ``set_mode``, ``read_sdc -mode`` and ``define_scene
-mode``, in several orders. ``set_mode`` with a new name renamed the
current mode, and with the name of a mode that already existed it left
the command mode unchanged. The SDC read for SS changed the FF scene's
slacks, and the SS scene had no paths (worst slack 1e42) in every order,
so the release's modes cannot carry one corner each.

5 Fix
=====

The flow gets the right derates by swapping them. ``grade_derates``
(``flow/timing.tcl``) sources ``grade.tcl`` again with ``::flow_corner``
set to the corner asked for, with its transition limits skipped because a
stage may have tightened them. The following steps use it.

=====================  =======================================================
Step                   Derates
=====================  =======================================================
``repair_hold``        ``hold_derates`` during ``repair_timing -hold``, SS
                       again after it. It also guards the RAM address nets,
                       which five stage scripts had each done themselves.
``report_stage``       each corner's own before its figures and paths
``corner_slacks``      each corner's own, for the ECO and func repair
                       decisions
=====================  =======================================================

``hold_derates`` takes the FF set and then the SS set's late derates that
are not on the clock. A hold check reads early data, early clock and late
clock, so FF hold is exact. Late data enters only setup, so SS setup,
which hold repair must keep, is off by its clock derates alone. The
following lines are from a two-corner session on the release slice's final
database, first with ``hold_derates`` and then with the SS set again.

.. code-block:: text

   hold set slow: setup 2.49 ps, hold 29.90 ps
   hold set fast: setup 114.45 ps, hold 8.37 ps
   slow set slow: setup -3.09 ps, hold 24.64 ps
   slow set fast: setup 111.55 ps, hold 6.27 ps

With the whole FF set the same session read SS setup at +10.48 ps. The
data derates alone would have hidden 8.0 ps of the worst SS path from the
hold repair.

The clock derates still read SS setup better than it is, most on the port
paths, whose reference clock gets no reconvergence credit. So
``repair_hold`` reads the setup slack of the worst endpoints (1,000 a path
group) before and after the swap, and gives the repair the largest gain
as ``-setup_margin``. On the release slice's final database that margin
is 8.0 ps, at the enable of a row clock gate.

The final stage now extracts in ``flow/final.tcl`` and reads timing in
``flow/corner_timing.tcl``, once per corner in a session of its own, so the
SDC picks its reference register as sign-off does. The SPEF is read again
after the SDC, as sign-off reads it. The following lines are from these
sessions on the release slice's final database, against the release's
final stage.

.. code-block:: text

   release: final timing at slow: setup WNS -3.1 ps, TNS -18.4 ps, hold WNS 24.6 ps, TNS 0.0 ps
   release: final timing at fast: setup WNS 111.5 ps, TNS 0.0 ps, hold WNS 6.3 ps, TNS 0.0 ps
   now:     final timing at slow: setup WNS 0.5 ps, TNS 0.0 ps, hold WNS 24.6 ps, TNS 0.0 ps
   now:     final timing at fast: setup WNS 119.1 ps, TNS 0.0 ps, hold WNS 8.4 ps, TNS 0.0 ps

A two-corner session with the new ``report_stage`` reads FF at +119.1 ps
setup and +8.4 ps hold, as sign-off does, and SS still at -3.1 ps because
of its reference register.

The ECO and final stages of the new flow were also run on the release
slice's ``5_2_route.odb`` in a scratch copy, at 4 threads. The ECO swapped
the same two slew drivers and abandoned its repair on RSZ-0074 as the
release did, and the final DEF is the release's, byte for byte. Its
readings are these.

.. code-block:: text

   routed timing at slow: setup WNS -3.1 ps, TNS -18.4 ps, hold WNS 24.6 ps, TNS 0.0 ps
   routed timing at fast: setup WNS 119.1 ps, TNS 0.0 ps, hold WNS 8.4 ps, TNS 0.0 ps
   final timing at slow: setup WNS 0.5 ps, TNS 0.0 ps, hold WNS 24.6 ps, TNS 0.0 ps
   final timing at fast: setup WNS 119.1 ps, TNS 0.0 ps, hold WNS 8.4 ps, TNS 0.0 ps

The one-corner readings were also taken on the release top's final
database of ``birzai_elm_clean_1``, with the slice views of
``elm_slice_clean_2``. The following table compares them with the
release's final stage and with sign-off.

==========================  ==============  ==============  ==============
Figure, top                 Release flow    One corner      Sign-off
                                            a session
==========================  ==============  ==============  ==============
SS setup / hold, ps         +3.7 / +18.4    +3.6 / +18.4    +3.645 / +18.432
FF setup / hold, ps         +229.4 / +3.0   +243.2 / +6.2   +243.171 / +6.248
==========================  ==============  ==============  ==============

6 Tree stage trials
===================

The top's tree stage was run from the release's ``3_place.odb`` in
scratch copies at 4 threads, all with the mirroring step of record
``repeat_1``, which also reads the stage report in a new session. The
following table compares hold repair with the SS derates (the release's),
with the FF derates alone, and with the FF derates and the setup margin,
which the flow now has. The figures are those of the stage report. Run D
reads FF with the SS derates, the others with the FF derates.

==========================  ============  ============  ============
Figure                      D, SS         F, FF         H, FF and
                            derates       derates       margin
==========================  ============  ============  ============
Hold endpoints found        3,427         3,215         3,215
Hold buffers                3,444         3,252         2,238
Design area, um2            92,847        92,765        92,766
Setup margin of the repair  none          none          18.1 ps
SS setup WNS, TNS           -26.5, -462   -45.9, -628   -26.9, -245
SS hold WNS                 +30.0 ps      +13.6 ps      +13.6 ps
FF hold WNS                 +4.5 ps       +6.2 ps       +6.2 ps
==========================  ============  ============  ============

Without the margin the repair put three hold buffers on
``req_data[277]`` to ``g_lane[5].u_lane.head_target[2]_reg``, an input
port path whose reference clock arrives at 500.2 ps, and the worst SS
setup fell by 19.4 ps. With the margin, SS setup came out as with the SS
derates, with a lower TNS and 35% fewer hold buffers, though in the same
area as F. SS hold is read with
its own derates in every run, and the FF derates leave it 16.4 ps less
margin, because the hold repair then times the SS capture clock with a
late derate of 1.05 instead of 1.11.

The slice's tree, global route, shift and func stages were run the same
way from the release's ``3_place.odb``, with the new flow throughout. The
following table compares each stage's hold buffers and its last reading
with the release's logs. The release's tree figures come from its report
before the mirroring change, which kept the port budgets of the tree
before repair, and its FF figures are read with the SS derates.

=======================  ==================  ==================
Stage                    release             new flow
=======================  ==================  ==================
tree, hold buffers       3,178               2,863
tree, SS setup, FF hold  -5.5 / +4.6 ps      +3.7 / +5.4 ps
global route, buffers    1                   140
shift, buffers           1,228               1,218
func rounds, buffers     82                  115
final routes, SS setup   -13.4 ps            +23.6 ps
final routes, FF hold    +12.0 ps            +12.0 ps
final routes, misses     0 slew or cap       2 slew or cap
=======================  ==================  ==================

The new flow placed 4,336 hold buffers in the slice against 4,489, with
the same area after the func stage (6,687 um2). The repair's setup margin
was 8.3 ps in every stage. The two slew or capacitance misses left on
the final global routes would go to the detailed route and the ECO's
flavour swap, which were not run on this database.

7 Not checked
=============

Neither level was built through with the new flow, because the changed
scripts enter every stage sum from the floorplan on. The effect on
routed timing is therefore not known, and the sign-off figures above are
all read on the release's final database.

The repair stages still load both corners. Their port budgets count from
the two-corner reference register, 3.6 ps later at SS than sign-off's on
the final slice. The ECO still decides on two-corner readings, so on the
slice it sees a setup miss that sign-off does not and starts a repair, as
the scratch run of section 5 did. The setup margin of ``repair_hold`` bounds the SS setup that the
FF clock derates hide only on the worst 1,000 endpoints of each path
group.
