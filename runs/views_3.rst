.. ============================================================================
.. views_3.rst : top models, single slice derate, resolved constraints
.. ============================================================================

=========================================================
views 3: top models, slice derate and resolved SDCs
=========================================================

1 Result
========

The hand-off views of the release build (``elm_slice_clean_2`` and
``birzai_elm_clean_1``, commit 7c054f6) were written again by ``make
views THREADS=2`` in 21 minutes 45 seconds, with no flow stage run. The
first ``make check-views THREADS=2`` took 16 minutes 22 seconds and
failed only its flat runs, on a fault of the read-back script. After the
fix, and a header change of the generator that wrote every SDC again in
4 minutes 27 seconds, the whole check passed in about 21 minutes.
The top's models now agree with the top's own timing at every corner,
with the largest difference 1.0 ps against the margin of 5 ps, where the
release models missed by up to 212.9 ps on the clock insertion. The
slice's output arcs are derated once at the top. Each level has an SDC
for each mode and corner that reads no other file, and the top has the
slices' exceptions for a flat run. Every SDC was read back from a copy of
the views folders outside the checkout and gave the slack of the flow's
own session.

2 Cause and fix
===============

**Top clock tree figures.** At the top, the model writer's clock tree
figures count neither the grade derates nor the slices' own trees. In a
trial session at SS it wrote 222.8 ps and 261.3 ps for the earliest and
latest rising ``core_clk`` arrival, while the session read 357.1 ps at a
top register and 503.8 ps at a slice register
(286.9 ps to the pin of ``u_slice3`` and 216.9 ps inside it). The old
shift by the derate difference therefore left the latest figure at
305.4 ps, below the earliest. The view session now takes the clock
figures from ``report_clock_latency -include_internal_latency`` and
writes the derated earliest and latest arrival into the clock tree
tables, in place of the writer's. Every other arc of the top's models is
the same byte for byte as in release 1.0. The slice's models change only
in their clock tree figures, by less than 0.001 ps, because the figures
are now read to five digits.

``scripts/check_views.tcl`` takes the level from ``LEVEL`` and compares
the top's models with the top's final database as it compares the
slice's, with the slices timed by their models. ``make check-views`` runs
it for both levels at every corner.

**Slice arcs derated twice.** ``constraints/grade.tcl`` derated every cell
of the session, the slice's model included, although its arcs carry the
slice's derates (``views_2``). A new section at the end of the script sets
early and late cell derates of 1.0 on every library cell that has a clock
tree path arc, which only the timing model writer gives a cell, so it
finds the slice at the top and the block's own model in a chip session.
The following table gives the rising arc from ``core_clk`` to
``res_valid`` of ``u_slice0``. The slice's own figure and the model's
are those of the view check at the 4 fF load, and the top's figures are
timed on the top's final database and SPEF at its own load. The "before"
column sets the slice cell back to the global derates in the same
session, which is what the release's script did.

==============  =========  ========  ==========  =========
Arc             Slice own  Model     Top before  Top after
==============  =========  ========  ==========  =========
SS, latest      445.0 ps   444.8 ps  485.3 ps    445.2 ps
SS, earliest    367.4 ps   367.2 ps  348.7 ps    367.0 ps
FF, latest      238.1 ps   237.8 ps  249.7 ps    237.8 ps
FF, earliest    203.4 ps   203.1 ps  192.7 ps    202.8 ps
==============  =========  ========  ==========  =========

The same sessions gave these worst slacks of the top's paths through the
slice pins. The top's own worst paths do not cross a slice, so its worst
setup (+3.6 ps at SS) and hold (+18.4 ps at SS, +6.2 ps at FF) are
unchanged.

==================================  ========  ========
Slack                               Before    After
==================================  ========  ========
SS setup from the slice outputs     68.7 ps   108.4 ps
SS hold from the slice outputs      47.6 ps   61.8 ps
FF hold from the slice outputs      26.9 ps   35.1 ps
SS setup into the slice inputs      27.9 ps   27.9 ps
==================================  ========  ========

The sign-off command applies no derate of its own. It extracts its own
parasitics, propagates the clocks and reads the committed SDC, and with
it ``grade.tcl``, on the layout with the slices by their Liberty, so its
timing of the top changes as above. Its ``sdc`` check holds every derate
in force to the specification's 5%, and a run of the timing group on the
release build (``--only timing``) failed it on the slice's cell:

.. code-block:: text

   FAIL  sdc          21 of 23 items passed, 698 s
           fail derate/func: elm_slice -early, elm_slice -late: under 5% (depth-based derates need timing.depth_derates)
           fail derate/shift: elm_slice -early, elm_slice -late: under 5% (depth-based derates need timing.depth_derates)

Every other check of the group passed, and its 37 figures equal those of
the release's sign-off (setup +3.6 ps at SS, hold +6.2 ps at FF).
``signoff/birzai_elm.toml`` now gives ``timing.depth_derates`` the reason
for the slice's cell, and with it a run of the ``sdc`` check alone
passed:

.. code-block:: text

   PASS  sdc          23 of 23 items passed, 667 s
           note: derates set on instances, cells or nets are taken as the SDC gives them: elm_slice is a hardened block ...

Because ``grade.tcl`` is an input of every flow stage of both levels, the
next ``make`` of either level runs again from global placement.

**Constraints that could not be read outside the checkout.** The views
held copies of the project's SDCs, which source ``constraints/grade.tcl``
and ``/opt/signoff/sdc.tcl`` by path. ``flow/views_sdc.tcl`` now reads
each level's SDC of each mode as the flow does, on the final database
and SPEF at one corner, notes every SDC command with its source line and
writes it out with objects named, under the project's section titles and
comments. The grade set-up is timed but not written, and a port delay
with a reference pin becomes a number against the ideal clock. A trial
path report at SS showed that OpenSTA launches an input from the
reference register's late arrival for ``-max`` and its early arrival for
``-min``, and closes an output on the same arrivals, with no
reconvergence credit:

.. code-block:: text

  466.13  ^ rsp_data[50]_reg/CLK (SDFHx1_ASAP7_75t_L)
  420.00  886.13 v input external delay
    0.00  clock reconvergence pessimism

An input delay is therefore its budget plus that arrival and an output
delay its budget less it, one file a corner. The generator also writes
the slices' exceptions for a flat run, from the slice's SDC under each
of the eight copies with the commands that ``scripts/flat_timing.tcl``
passes over left out, 80 commands in functional mode and none in shift.
The header of each file says what generated it, that ``grade.tcl`` is
read after it, and the worst slack of the flow's session.

**Read-back.** ``make check-views`` now copies both views folders to a
temporary folder and reads every view from there, with the kit's
Liberty and nothing else of the checkout but the kit's file list.
OpenSTA must repeat the header's slack within 0.15 ps. All twelve SDCs
gave the flow's figures to 0.1 ps:

.. code-block:: text

   read_views birzai_elm func slow: 48559 instances, 49862 nets with parasitics from birzai_elm_slow.spef, 2 clocks, worst setup 3.6 ps, hold 18.4 ps, flow's session 3.6 and 18.4 ps
   read_views elm_slice func slow: 27557 instances, 27926 nets with parasitics from elm_slice_slow.spef, 2 clocks, worst setup 0.5 ps, hold 24.6 ps, flow's session 0.5 and 24.6 ps

The flat read-back of the first run failed, because
``scripts/read_views.tcl`` asked for ``DESIGN``, which the flat run does
not give. The second run read the three flat runs:

.. code-block:: text

   read_views flat func slow: 8 slice copies, 269015 instances, worst setup 3.6 ps, hold 18.4 ps
   read_views flat func fast: 8 slice copies, 269015 instances, worst setup 243.2 ps, hold 6.2 ps
   read_views flat shift slow: 8 slice copies, 269015 instances, worst setup 4707.3 ps, hold 23.8 ps

The project's flat check on the same netlists and SPEF gave +1.2 ps of
setup at SS, as in ``signoff_4``. Its worst path is the input
``req_data[238]``, launched at 905.85 ps, because the check measures its
reference on the flat design, at 485.85 ps against the top's 483.37 ps.

3 Figures
=========

The following table gives the largest difference, model less the top's
own timing, in each clock group of the top's models, before (models of
release 1.0) and after. The input and output groups were within 1.0 ps
in both.

=========================  =========  =========  =========  =========  =========  =========
Group                      SS         SS         TT         TT         FF         FF
                           before     after      before     after      before     after
=========================  =========  =========  =========  =========  =========  =========
core_clk insertion, early  0.0 ps     0.0 ps     -110.3 ps  0.0 ps     -87.7 ps   0.0 ps
core_clk insertion, late   -212.9 ps  0.0 ps     -160.6 ps  0.0 ps     -132.3 ps  0.0 ps
ring_clk insertion, early  -183.7 ps  0.0 ps     -130.0 ps  0.0 ps     -2.5 ps    0.0 ps
ring_clk insertion, late   -201.3 ps  0.0 ps     -152.8 ps  0.0 ps     -122.9 ps  0.0 ps
worst of every group       -212.9 ps  -1.0 ps    -160.6 ps  -1.0 ps    -132.3 ps  -0.9 ps
=========================  =========  =========  =========  =========  =========  =========

The following table gives the rising ``core_clk`` insertion of the top's
models, earliest and latest, against the top's own timing.

======  ===================  ===================  ===================
Corner  Release model        New model            Top's own timing
======  ===================  ===================  ===================
SS      357.1 to 305.4 ps    357.1 to 503.8 ps    357.1 to 503.8 ps
TT      158.6 to 218.5 ps    268.9 to 371.8 ps    268.9 to 371.8 ps
FF      124.9 to 181.9 ps    211.6 to 310.2 ps    211.6 to 310.2 ps
======  ===================  ===================  ===================

The check was seen to fail on ``tests/cases/views_insertion_short.tcl``,
which takes 200 ps from the latest ``core_clk`` insertion of the new SS
model:

.. code-block:: text

   core_clk insertion, late       2    333.9    533.9     -200.0  core_clk fall late           -174.3  no
   check_views birzai_elm slow: FAIL, core_clk insertion, late -200.0 ps at core_clk fall late

The slice's comparison is unchanged from ``views_2``, within 0.9 ps at every
corner.

4 Not run
=========

Neither level was built again, so the top's layout is still the one its
flow repaired with the slice's outputs derated twice, and the stage sums
of both levels no longer match ``grade.tcl``. The top's sign-off was run
for the timing group and for the ``sdc`` check alone, not as a whole, and
the slice's sign-off was not run, although its timing cannot change
because the query finds no model cell there. CI was not run, and its
early check of the top reads ``grade.tcl`` and the new reason too. An
exception of the generated SDCs keeps the project's comment only where
that comment stands right above the command, so the lockup latch bound
carries none. Every figure that crosses a RAM rests on the RAM's
typical-only view and is an estimate.
