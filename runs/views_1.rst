.. ============================================================================
.. views_1.rst : hand-off views and the slice model against its layout
.. ============================================================================

===================================================
views 1: hand-off views of both levels and checks
===================================================

1 Result
========

``make views`` built the views of both levels from the final databases of
runs ``elm_slice_route_2`` and ``birzai_elm_route_1`` in 3 minutes 19
seconds, and in 1 second once they were up to date. The slice's abstract
and models came out byte for byte as those that the top was built on.
``make check-views`` took 7 minutes 14 seconds. Every view was read back
without a fault except the top's GDS, and the slice's timing model missed
the 5 ps margin against the slice's own timing at every corner.

2 Cause and fix
===============

**Models without derates.** A trial session wrote the slice's model once
with the grade's derates and once with every derate at 1.0, and the two
files were the same. The timing model writer of the installed OpenROAD
ignores ``set_timing_derate``. Timed without derates, the slice gives the
model's input and clock figures to 0.1 ps:

.. code-block:: text

   group                      items    model   layout difference  at                        no derate  within 5.0 ps
   input setup                  378    309.3    342.9      -33.6  ring_in_data[39] fall           0.0  no
   input hold                   378     66.6     88.8      -27.3  su_data[38] rise                0.0  no
   core_clk insertion, late       2    214.0    236.3      -22.3  core_clk fall late              0.0  no, estimate (typical-only RAM view)

The columns give the model's and the layout's worst figure, the largest
difference and where it is, and the largest difference from the layout
timed without derates.
No fix was made, because the flow's slice views stay as the top was built
on them. Boundary timing is closed on a flat run meanwhile.

**Output load counted twice.** The model's clock-to-output tables index
the load on top of the SDC's 4 fF. Without derates at SS, ``res_valid``
rises 339.8 ps after the clock edge in the layout at the SDC's 4 fF. The
model gives 347.7 ps at its 2.88 fF index, which at the table's slope of
2.7 ps/fF is the layout at 6.9 fF, and 351.2 ps at 4 fF, 11.4 ps late.

**Early outputs.** The model gives each output one arc, from its latest
path, which the timer takes for the early arrival too. Without derates at
SS the model puts ``su_ready`` 35.3 ps after its earliest path in the
layout, the doubled load included.

**Top clock tree figures.** The top's model gives ``core_clk`` a minimum
clock tree path of 344.1 ps and a maximum of 327.9 ps at SS. The maximum is
the wire to the slice clock pins and leaves out the slices' own 201.2 ps,
so the integration notes give the insertion from a flat run instead.

**Clock driver of the top.** The top's functional SDC set the
``BUFx4_ASAP7_75t_R`` driver on the clock ports in every session. It now
does so only outside the views session, as the slice's SDC does. The
following table gives the top's model at SS before and after.

=======================================  ========  ========
Figure                                   Before    After
=======================================  ========  ========
``core_clk`` minimum clock tree path     350.0 ps  344.1 ps
``upd_valid`` setup, rise                13.5 ps   19.5 ps
``upd_valid`` hold, rise                 226.1 ps  219.5 ps
=======================================  ========  ========

**Shared cells twice in the top's GDS.** The GDS step read the kit's cell
GDS and then the slice's GDS, which holds the same standard cells and
vias, and KLayout added the second copy to each cell:

.. code-block:: text

   read_views birzai_elm gds: 8 copies of elm_slice, 28 cell layers as in the slice's GDS, 2211 with every shape twice, 0 otherwise different

``flow/stream.py`` now marks each emptied cell as a ghost and reads the
files with ``SkipNewCell``, so a cell is filled once. A trial stream of
the final top DEF into a scratch folder gave 0 doubled cell layers, the
same geometry in every cell by XOR and 934 fewer duplicate labels, and
the slice's stream came out unchanged. The top's final GDS was not
streamed again here, so its view still holds the doubled shapes.

3 Figures
=========

The following table gives the largest difference, model less layout, in
each group of the slice's boundary figures, against a margin of 5 ps.

=========================  ========  ========  ========
Group                      SS        TT        FF
=========================  ========  ========  ========
input setup                -33.6 ps  -15.1 ps  -14.2 ps
input hold                 -27.3 ps  -13.2 ps  -10.5 ps
output, late               -22.5 ps  -5.4 ps   -4.5 ps
output, early              +50.4 ps  +35.4 ps  +29.4 ps
core_clk insertion, early  +8.0 ps   +5.9 ps   +7.2 ps
core_clk insertion, late   -22.3 ps  -7.9 ps   -6.5 ps
ring_clk insertion, early  +3.2 ps   +2.5 ps   +3.1 ps
ring_clk insertion, late   -7.4 ps   -3.2 ps   -2.8 ps
=========================  ========  ========  ========

The check was seen to fail on ``tests/cases/views_arc_shifted.tcl``, a
model with 20 ps added to the rising clock-to-output delay of
``res_valid``. At FF the late output group, within the margin at -4.5 ps
on the real model, then missed at res_valid:

.. code-block:: text

   output, late                 190    218.0    203.6       15.7  res_valid rise                 25.3  no

The clock arrivals of the integration notes come from a flat session in
``sta`` with the procedures of ``scripts/check_session.tcl``
(``read_levels`` and ``read_mode`` on both levels' view netlists and
SPEF) and ``report_clock_latency``, one corner at a time. The mean
arrivals at the top's registers come from ``mean_clock_arrival`` in a
session on the top's final database and SPEF.

4 Not run
=========

The top's GDS was not streamed again, and the models were not corrected.
``make check-views`` is not part of ``make own-checks``. The top's model
is read back but not compared with the top's own timing.
