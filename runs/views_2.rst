.. ============================================================================
.. views_2.rst : slice models with the grade derates and early arcs
.. ============================================================================

=====================================================
views 2: slice timing models against the slice layout
=====================================================

1 Result
========

The slice's views were written again from the final database of
``elm_slice_clean_1`` with ``flow/views.tcl``, one session a corner, and
the slice part of ``make check-views`` was run on them. The model now
agrees with the slice's own derated timing at every corner, with the
largest difference 0.9 ps against the margin of 5 ps:

.. code-block:: text

   check_views slow: pass, every boundary figure within 5.0 ps
   check_views typical: pass, every boundary figure within 5.0 ps
   check_views fast: pass, every boundary figure within 5.0 ps

A slice view session takes about 58 s, against about 20 s before, since
the boundary is timed twice and the SPEF read twice. A second run gave the
same files byte for byte. The top's views were written once at SS from
the final database of ``birzai_elm_route_5`` in 3 minutes 43 seconds, to
see that the script still runs at the top. The estimate views of CI, from
the placed slice, were written once at SS in 27 s.

2 Cause and fix
===============

**Derates.** The timing model writer leaves out ``set_timing_derate``
(``views_1``). The view session now times the slice boundary at the SDC's
conditions twice, with the grade derates and without, in the terms of the
model's arcs: setup and hold of each input, arrival of each output and
the earliest and latest clock arrival at the registers. Every delay and
constraint value of an arc is then moved by the difference. Without
derates the written model equals the layout to 0.9 ps, so the moved model
gives the derated layout. The shift is exact at the SDC's 4 fF load. At
other loads the output tables keep the slope of the layout without
derates, which at SS is about 2.6 ps/fF, so a late arc reads about
0.24 ps/fF early above 4 fF.

**Output load.** The writer indexes its clock-to-output tables by load
and also counts the SDC's 4 fF, so the session sets the output load to 0
before it writes the model. OpenSTA keeps timing a load that is set after
the parasitics with the old one until the SPEF is read again, so the SPEF
is read a second time. A trial session at SS gave these rising arrivals
at ``res_valid``, latest and earliest:

.. code-block:: text

   sdc load 4: res_valid/max 445.02 res_valid/min 367.38
   load 0: res_valid/max 445.02 res_valid/min 367.38
   load 0, spef again: res_valid/max 432.41 res_valid/min 356.38

With the load at 0 the model's latest output figures, timed without
derates, moved from 11.7 ps late to 0.9 ps early at SS.

**Early outputs.** The installed OpenSTA has no reader for
``min_delay_flag``. It reads an ``ocv_derate`` group, but in a trial an
early factor of 0.5 on a cell left its earliest arrival unchanged, and
``ocv_sigma`` tables serve its statistical timing mode, which no session
of the project sets. A second ``rising_edge`` group of the same pins is
merged into the first, whose tables it then uses. With an ``sdf_cond`` of
its own the second group is kept, and the timer takes the later arc for
late paths and the earlier for early paths. In a trial with arcs of 135 ps
and 85 ps the latest arrival was 135 ps and the earliest 85 ps. Each
output of the model now has a second arc with ``sdf_cond : "early"``,
which is the latest arc moved to the derated earliest arrival. The
condition is used only to match SDF, which the project never reads or
writes.

**Use at the top.** The top's SDC reads ``grade.tcl``, whose data cell
derates also apply to the slice model's clock-to-output arcs. They do not
apply to its setup and hold values or its clock tree figures. In a trial,
derates of 1.5 late and 0.5 early moved a model's 110 ps arc to 165 ps and
55 ps and left the other figures as they were. On the new models the top
therefore derates the slice's outputs a second time. The following table
gives the worst slack of the top's paths to and from the slice pins,
timed on the top's final database and SPEF with each set of slice
models. The last column gives the new models without derates on the
slice's arcs, which is the slice's own derated timing.

=================================  =========  =========  =======================
Slack, ps                          Before     After      After, slice arcs at 1.0
=================================  =========  =========  =======================
SS setup from the slice outputs    87.6       57.7       97.3
SS hold from the slice outputs     63.2       25.2       39.3
SS setup into the slice inputs     55.1       30.7       30.7
SS hold into the slice inputs      103.0      76.1       76.1
FF hold from the slice outputs     38.6       14.9       23.1
FF hold into the slice inputs      31.4       21.2       21.2
=================================  =========  =========  =======================

The old models read the slice inputs 24 ps optimistic for setup and 27 ps
for hold at SS, and the outputs 24 ps optimistic for hold. Every figure
stays positive on the new models. No derate was changed at the top,
because ``grade.tcl`` is an input of every flow stage of both levels.

The insertion that the top's tree stage reads, the latest rising
``core_clk`` arrival at SS, rises from 197.0 ps to 216.9 ps, and that of
``ring_clk`` from 188.3 ps to 207.8 ps. The tree stage balances them
against the derated arrivals of the top's registers, so the old figures
let the top clock the slices' registers about 20 ps late. No tree was
built on the new figures.

3 Figures
=========

The following table gives the largest difference, model less layout, in
each group of the slice's boundary figures before and after the fix, on
the same database.

=========================  ========  ========  ========  ========  ========  ========
Group                      SS        SS        TT        TT        FF        FF
                           before    after     before    after     before    after
=========================  ========  ========  ========  ========  ========  ========
input setup                -40.6 ps  0.0 ps    -18.4 ps  0.0 ps    -16.6 ps  0.0 ps
input hold                 -36.5 ps  0.0 ps    -18.3 ps  0.0 ps    -13.8 ps  0.0 ps
output, late               -28.8 ps  -0.9 ps   -7.7 ps   -0.8 ps   -6.3 ps   -0.8 ps
output, early              +52.5 ps  -0.9 ps   +36.8 ps  -0.8 ps   +31.0 ps  -0.8 ps
core_clk insertion, early  +8.2 ps   0.0 ps    +6.0 ps   0.0 ps    +7.4 ps   0.0 ps
core_clk insertion, late   -21.6 ps  0.0 ps    -7.9 ps   0.0 ps    -6.5 ps   0.0 ps
ring_clk insertion, early  +9.7 ps   0.0 ps    +6.8 ps   0.0 ps    +8.2 ps   0.0 ps
ring_clk insertion, late   -21.8 ps  0.0 ps    -7.6 ps   0.0 ps    -6.0 ps   0.0 ps
=========================  ========  ========  ========  ========  ========  ========

The output difference that is left, at most 0.9 ps at
``ring_out_data[4]``, is the writer's own, since the model written without
the load and timed without derates shows the same. The old models were the
same byte for byte as the flow's slice views of the same database. The
report lines at SS after the fix are these:

.. code-block:: text

   input setup                  378    239.1    239.1        0.0  ring_in_data[41] fall          40.6  yes
   input hold                   378     95.1     95.1       -0.0  su_data[0] fall                36.5  yes
   output, late                 190    444.8    445.0       -0.9  ring_out_data[4] rise          38.8  yes
   output, early                190    275.6    276.0       -0.9  ring_out_data[4] rise         -19.6  yes
   core_clk insertion, early      2    148.4    148.4        0.0  core_clk fall early            -8.2  yes
   core_clk insertion, late       2    233.9    233.9        0.0  core_clk fall late             21.6  yes

The check was seen to fail at every corner on
``tests/cases/views_arc_shifted.tcl``, which adds 20 ps to the late rising
arc of ``res_valid`` in the new model:

.. code-block:: text

   output, late                 190    464.8    445.0       19.8  res_valid rise                 58.8  no
   check_views slow: FAIL, output, late 19.8 ps at res_valid rise

4 Not run
=========

``make views`` and ``make check-views`` were not run as a whole, so the
GDS, abstract and timing read-back of the top were not run. Of the
slice's read-back sessions only the abstract was run, and it passed on the
new models. The top's views were written at SS only, and its model is not
compared with the top's own timing. Its clock tree figures are still
wrong as in ``views_1``, with the latest ``core_clk`` arrival at 308.5 ps
below the earliest at 337.9 ps. The top was not built again on the new models, and no derate
was exempted at the top. Every slice figure that crosses a RAM rests on
the RAM's typical-only view and is an estimate.
