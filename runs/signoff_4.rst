.. ============================================================================
.. signoff_4.rst : make signoff from a clean checkout
.. ============================================================================

=================================================
Sign-off 4: both levels from a clean checkout
=================================================

1 Result
========

``make signoff ROUTE_THREADS=14`` was run in a fresh clone of commit
7c054f6 with an empty build folder, from 01:02 UTC. It builds the slice
to GDS and its views, runs the slice's sign-off beside the top's build,
builds the top to GDS, runs the top's sign-off and then the own checks.
The runs are ``elm_slice_clean_2`` and ``birzai_elm_clean_1``.
``signoff run --release`` was run on each level beside it, with its own
output folder.

Both levels are signed off, and both release runs passed too. The slice
ended at 03:07 and the top's GDS at 06:51. The top's sign-off run ended
at 07:29. The own checks of ``make signoff`` had reached flat timing
when the session that ran it ended at 07:40, so ``make own-checks`` was
run again in full on the same build from 08:03 to 08:57 (section 5).
Every own check passes except the clock layer check, which fails at both
levels as it did on ``birzai_elm_route_7``. ``make check-views`` then
passed on the same build (section 6).

2 Slice
=======

The slice took 2 h 4 min, from 01:02 to 03:07, of which detailed routing
took 1 h 33 min in 12 passes at 14 threads (2 h 7 min at 8 threads in
``elm_slice_clean_1``). Its final DEF and SPEF equal those of
``elm_slice_clean_1`` apart from the SPEF's date line, and its timing
models, abstract and netlist are byte for byte the same. The databases
differ in their bytes, which was not traced further, since the layout
and parasitics that they hold are equal. The ECO again swapped two slew
drivers and abandoned its repair (RSZ-0074).

.. code-block:: text

   final timing at slow: setup WNS -3.1 ps, TNS -18.4 ps, hold WNS 24.6 ps, TNS 0.0 ps
   final timing at fast: setup WNS 111.5 ps, TNS 0.0 ps, hold WNS 6.3 ps, TNS 0.0 ps
   SIGNOFF PASS elm_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both runs of ``signoff``, the plain one of ``make signoff`` and the one
with ``--release``, gave SIGNOFF PASS with 29 checks passed, setup
+0.466 ps, hold +8.365 ps and 28.19 mW, the figures of
``elm_slice_clean_1``. The lock check ran and passed. The release run's
record check compared its 18 figures with ``runs/signoff.csv`` and
passed.

3 Top
=====

The top's build started at 03:07. Its stages up to global route took
45 min and the shift and func stages 1 h 35 min. The tree stage's
database differs from that of ``birzai_elm_route_7``: its detailed
placement mirrored 18,011 cells against 18,009, while every earlier line
of the stage log is the same, and the cause was not traced. The stages
read as follows at SS (setup) and FF (hold).

=========================  ==================  ==================
Stage                      route_7             clean_1
=========================  ==================  ==================
tree, after repair         -28.3 / +10.5 ps    -28.3 / +10.5 ps
global route               -4.1 / +6.3 ps      -3.7 / +3.2 ps
func repair, final routes  +13.5 / +11.5 ps    +14.0 / +11.9 ps
routed                     -0.5 / +3.7 ps      +3.7 / +3.0 ps
final (flow)               +4.5 / +3.7 ps      +3.7 / +3.0 ps
=========================  ==================  ==================

Detailed routing took 1 h 25 min in 24 passes at 14 threads, from 24,859
markers to 0, against 34 passes and 85 minutes at 8 threads in
``birzai_elm_route_7``. The func stage took 77 minutes against 61. The
routed top met setup and hold, so the ECO found nothing to repair and
kept the routed database.

.. code-block:: text

   eco: routed setup 3.7 ps, hold 3.0 ps, 0 slew or capacitance misses
   eco: nothing to repair, routed database kept

4 Top sign-off
==============

The plain run of ``make signoff`` (-j 8) and the run with ``--release``
(-j 6) ran side by side on the top's final files.

.. code-block:: text

   SIGNOFF PASS birzai_elm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS birzai_elm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=============================  ==================  ==================
Figure                         route_7             clean_1
=============================  ==================  ==================
Setup, every mode and corner   +3.8 ps             +3.6 ps
Hold, every mode and corner    +7.3 ps             +6.2 ps
Power at TT, workload          244.95 mW           244.94 mW
IR drop                        1.204%              1.204%
Port register skew             28.6 ps             28.3 ps
=============================  ==================  ==================

5 Own checks
============

``make own-checks`` ran on sign-off's files of both levels of this build.
The following table gives its results next to those of the same checks on
``elm_slice_clean_1`` and ``birzai_elm_route_7``.

===============================  ==========================  ==========================
Check                            route_7                     clean_1
===============================  ==========================  ==========================
Grade set-up, 12 sessions        pass                        pass
SLVT share, slice / top          2.0% / 2.5%                 2.0% / 2.4%
Clock tree, top core_clk at SS   526.8 ps, skew 70.1 ps      525.3 ps, skew 68.1 ps
Clock tree, top ring_clk at SS   540.3 ps, skew 45.0 ps      537.3 ps, skew 41.9 ps
Clock slew, top at SS            50.4 ps                     50.3 ps
Flat timing, func setup at SS    +2.2 ps                     +1.2 ps
Flat timing, func hold at FF     +7.3 ps                     +6.2 ps
Flat shift hold, SS/FF/TT        +16.4 / +7.3 / +17.0 ps     +23.8 / +6.2 / +15.7 ps
Scan shift, slice / top          2 / 8 chains, pass          2 / 8 chains, pass
Four-state                       pass                        pass
Spread IR, VDD / VSS             1.17% / 1.15%, pass         1.17% / 1.15%, pass
Clock layers, slice / top        FAIL, 74 / 49 nets          FAIL, 74 / 48 nets
===============================  ==========================  ==========================

The slice's figures (insertion 246.6 ps and skew 27.3 ps for core_clk,
worst tree pin 52.2 ps at SS) equal those of ``elm_slice_clean_1``. The
clock layer check is the one miss, and it stands in ``signoff/pending``.
``scripts/clock_arrivals.tcl`` ran on the same files at SS, TT and FF, and
the clock table of the integration notes gives its figures (core_clk at
SS from 371.9 ps to 525.3 ps, 483.9 ps on average at the top's own
registers).

.. code-block:: text

   flat_timing func SS: setup WNS 1.2 ps TNS 0.0 ps, hold WNS 18.4 ps TNS 0.0 ps, 0 unannotated drivers
   flat_timing func FF: setup WNS 241.3 ps TNS 0.0 ps, hold WNS 6.2 ps TNS 0.0 ps, 0 unannotated drivers
   four_state: pass, 441 core and 103 ring samples known after reset, 2022 responses
   clock_layers elm_slice: FAIL, 74 nets above the leaves leave M5-M6, 0 not routed
   clock_layers birzai_elm: FAIL, 48 nets above the leaves leave M6-M7, 0 not routed

6 Views
=======

``make check-views`` ran on the same build from 08:57 to 09:15. Its
``make views`` kept the slice's views, which the flow had written, and
wrote the top's timing models, abstract and netlist. Every view was read
back, and the slice's models stayed within 5 ps of the slice's own timing
at SS, TT and FF.

.. code-block:: text

   read_views birzai_elm func slow: 48559 instances, 49862 nets with parasitics from birzai_elm_slow.spef, 2 clocks, worst setup 3.6 ps, hold 18.4 ps
   read_views birzai_elm func fast: 48559 instances, 49862 nets with parasitics from birzai_elm_fast.spef, 2 clocks, worst setup 243.2 ps, hold 6.2 ps
   check_views slow: pass, every boundary figure within 5.0 ps
   check_views typical: pass, every boundary figure within 5.0 ps
   check_views fast: pass, every boundary figure within 5.0 ps

The top's models are read back but not compared with the top's own
timing.
