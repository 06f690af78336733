.. ============================================================================
.. birzai_elm_ring_3.rst : the top's ECO stage again, with shift-mode hold
.. ============================================================================

=====================================================
birzai_elm_ring_3: the top's ECO stage again
=====================================================

1 Purpose
=========

The top of ``make signoff`` on 3d90ab0 (run ``birzai_elm_ring_2``,
record ``signoff_6``) routed clean but failed sign-off on hold: -4.0 ps
in func at FF on completion port registers, which the ECO had found and
whose repair it abandoned, and -13.0 ps in shift at SS on ring input
registers, which the ECO never timed. This run repeats the ECO stage on
the same routed database (``5_2_route.odb`` of ``birzai_elm_ring_2``,
in the same checkout) with the ECO stage mended, and then the final
stage, the GDS, sign-off and the own checks. No stage before the ECO
was run again, and the slice is that of ``elm_slice_clean_4``.

2 Flow changes
==============

- Commit c5c1ba3: a repair that changes cells is routed even when no net
  with wires is left to list, because the resizer removes the wires of
  each net whose pins it changes. A shift pass follows the func pass and
  repairs shift-mode hold alone.
- Commit df41efd: the func pass repairs hold to 8 ps, since flat timing
  read the completion port registers 2.9 ps worse than sign-off did
  (-6.9 against -4.0 ps at FF in ``birzai_elm_ring_2``).
- Commit 4761190: the shift pass runs one corner a session.
- Commit f88c109: the shift passes repair to 12 ps.

The last two came from what this run found (section 4).

3 Func pass
===========

The func pass (df41efd) started from the routed database, as the stage
of ``birzai_elm_ring_2`` had, and took the same first steps:

.. code-block:: text

   routed timing at slow: setup WNS -7.7 ps, TNS -11.0 ps, hold WNS 5.6 ps, TNS 0.0 ps
   routed timing at fast: setup WNS 241.0 ps, TNS 0.0 ps, hold WNS -3.6 ps, TNS -19.7 ps
   eco: 80 cells swapped for setup, setup 4.2 ps, hold -3.6 ps, 0 slew or capacitance misses
   eco: swapped database kept
   [INFO RSZ-0046] Found 68 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 67 hold buffers.
   eco: 0 nets rerouted
   eco: 67 cells new, resized or moved

The repair route ended clean after 4 passes in 40 min:

.. code-block:: text

   321. 290. 285. 0.

.. code-block:: text

   repaired timing at slow: setup WNS 3.9 ps, TNS 0.0 ps, hold WNS 12.6 ps, TNS 0.0 ps
   repaired timing at fast: setup WNS 241.4 ps, TNS 0.0 ps, hold WNS 6.1 ps, TNS 0.0 ps
   eco: repaired database kept

4 Shift pass
============

The first shift pass (df41efd) loaded both corners and read shift hold
at +2.2 ps, so it kept the database. The final stage read +3.9 ps setup
and +6.1 ps hold, one corner a session, and sign-off then gave SIGNOFF
FAIL on shift hold alone (``levels`` open, as for every top while the
slice is open):

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 469 s
           fail hold/shift/SS: -0.004574 ns (at least 0), ring_in_data[9] to u_ring_head.in_data[9]_reg/D; 2 of 10496 endpoints miss, by 0.00473 ns in all

Func hold at FF read +6.1 ps there, against -4.0 ps before.

The same path read in a session of the flow with the slow corner alone
gives +2.6 ps. Both sessions see the same data path and the same capture
clock; they differ in the reference of the input delay. The shift SDC
counts the input budgets from the register nearest the mean clock
arrival (``at_mean_arrival``), and the flow's session chose
``alloc_data[361]_reg`` at 431.7 ps while sign-off chose
``drain_head[19]_reg`` at 424.5 ps, 7.2 ps earlier. One corner a
session does not make them agree, so the shift passes (f88c109) repair
to 12 ps, one corner a session, wherever hold reads under 3 ps.

The shift passes of f88c109 then ran on the database that the func pass
and the first shift pass had kept. The func pass was not run again at
f88c109: its steps are those of df41efd, and the stages were started by
hand (``ECO_MODE=shift ECO_CORNER=slow``, then ``fast``, each with the
ECO stage's script), so ``5_3_eco.sum`` holds the hashes of df41efd.
At SS the pass read shift hold at +2.6 ps, found 7 endpoints under
12 ps and inserted 7 hold buffers; its repair route ended clean after
4 passes in about 30 min:

.. code-block:: text

   eco: shift at slow, setup 4673.9 ps, hold 2.6 ps
   [INFO RSZ-0046] Found 7 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7 hold buffers.
   eco: 7 cells new, resized or moved
   218. 210. 210. 0.
   repaired shift timing at slow: setup WNS 4674.5 ps, TNS 0.0 ps, hold WNS 12.3 ps, TNS 0.0 ps
   eco: repaired database kept

At FF the pass read +8.3 ps, above its 3 ps trigger, and kept the
database:

.. code-block:: text

   eco: shift at fast, setup 4815.9 ps, hold 8.3 ps
   eco: shift hold met with 3 ps, database kept

5 Slice
=======

The slice's ECO stage was run again at df41efd in a copy of the build of
``elm_slice_clean_4`` (``make build/elm_slice/6_final.odb``). Its func
pass took the same steps as before (4 drivers to SLVT, one buffered
net, repair route ``513. 498. 492. 73. 35. 8. 3. 3. 0.``), its shift
pass found shift hold met at +10.9 ps, and the stage wrote a
``5_3_eco.odb`` equal byte for byte to that of ``elm_slice_clean_4``, so
the final stage was not run again. The shift passes of f88c109, run
one corner a session on that database, read shift hold at +30.7 ps at
SS and +10.9 ps at FF, above their trigger, and left it unchanged.

6 Final stage and sign-off
==========================

The final stage and the GDS were run on the kept database by ``make
build/birzai_elm/6_final.gds`` with both ECO databases held old
(``-o``), so that the stage used the database of section 4 and not a
new ECO run:

.. code-block:: text

   final timing at slow: setup WNS 4.4 ps, TNS 0.0 ps, hold WNS 19.8 ps, TNS 0.0 ps
   final timing at fast: setup WNS 241.7 ps, TNS 0.0 ps, hold WNS 6.6 ps, TNS 0.0 ps
   stream: build/birzai_elm/6_final.gds, 228 cells, 0 empty, 0 orphans

``signoff run signoff/birzai_elm.toml -j 8 --record`` (signoff 1.6d)
then gave SIGNOFF OPEN, with every check passed or not applicable but
``levels``, which is open while the slice is open on its pending slew
pins. The run took 37 min, 2,248 s of it to ``drc``:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 200 s
   PASS  drc          3 of 3 items passed, 2248 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail elm_slice: build/signoff/elm_slice/report.json says OPEN [open: listed at the block's level]
   figures: ... synth_cells=19937 ... cell_area_um2=5961.5 wire_length_um=6.1051e+05 power_mw=244.48 period_ns=0.943 setup_slack_ns=0.004359 hold_slack_ns=0.006621 ...
   SIGNOFF OPEN birzai_elm (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

The mutation check left top survivors 7, 92 and 96, as before. The
figures were written to ``runs/signoff.csv`` with ``--record``, since
the top's cell area and wire length on the changed RTL lie outside the
tolerances of the figures recorded for the layout before the change
(record ``signoff_6``, section 3).

7 Own checks
============

``make own-checks`` was run after the top's sign-off, on sign-off's files
of this top and of ``elm_slice_clean_4``:

- grade set-up passes at both levels in both modes at every corner;
- SLVT share passes: 2.6% top, 1.9% slice;
- clock slew passes: top 52.3 ps, slice 57.4 ps at SS;
- clock tree passes: core_clk 570.7 ps and 93.9 ps, ring_clk 594.8 ps
  and 72.6 ps at the top; core_clk 247.9 ps and 31.9 ps, ring_clk
  244.4 ps and 10.2 ps in the slice;
- flat timing passes in both modes at every corner:

  .. code-block:: text

     flat_timing func SS: setup WNS 4.4 ps TNS 0.0 ps, hold WNS 19.8 ps TNS 0.0 ps
     flat_timing func FF: setup WNS 242.4 ps TNS 0.0 ps, hold WNS 5.0 ps TNS 0.0 ps
     flat_timing func TT: setup WNS 171.5 ps TNS 0.0 ps, hold WNS 15.4 ps TNS 0.0 ps
     flat_timing shift SS: setup WNS 4661.9 ps TNS 0.0 ps, hold WNS 12.3 ps TNS 0.0 ps
     flat_timing shift FF: setup WNS 4815.9 ps TNS 0.0 ps, hold WNS 8.3 ps TNS 0.0 ps
     flat_timing shift TT: setup WNS 4784.7 ps TNS 0.0 ps, hold WNS 15.4 ps TNS 0.0 ps

- clock layers fails: 62 top nets above the leaves leave M6-M7, against
  39 in ``birzai_elm_ring_2``, and 61 slice nets leave M5-M6. Summed from
  the check's reports, the top's nets off the pair carry 139.6 um of
  wire, against 78.7 um before the ECO; 25 nets are new to the list
  (62.6 um), among them ``core_clk``, ``ring_clk`` and the roots of lane
  slot and result clock gates. The ECO's two repair routes are the only
  routing between the two readings, so they moved these clock wires off
  their pair;
- scan shift passes: two chains of 1,716 flops in the slice, eight of
  3,990 and 3,991 at the top;
- four-state passes: 441 core and 103 ring samples known after reset,
  2,022 responses;
- spread-current IR passes: 1.25% on VDD and 0.92% on VSS at the top
  against 1.5%.

``make own-checks`` ran from 15:48 to 16:49 UTC and failed on clock layers
alone, the miss listed in ``signoff/pending``.

8 Result
========

The top of 3d90ab0 with the ECO stage of f88c109 gives SIGNOFF OPEN, on
``levels`` alone, and its own checks pass but for clock layers; the slice
of 3d90ab0 (``elm_slice_clean_4``) gives SIGNOFF OPEN on its two pending
slew pins. The design is therefore not signed off.

9 Repeat by make
================

Since the ECO stage above ran across two commits and partly by hand, it
was run again by ``make`` at commit 88664d8, whose flow equals that of
f88c109, in a copy of this build (``make build/birzai_elm/6_final.gds
-o build/elm_slice/5_3_eco.odb``; the slice's ECO database is held,
since section 5 shows that its stage gives the same database). Only the
top's ECO stage and the two GDS streams ran. The func pass, the shift
pass at SS and the shift pass at FF printed the same lines as above,
with the same repair route marker counts, and the stage wrote a
``5_3_eco.odb`` equal byte for byte to the one of sections 3 and 4, so
the final stage kept its input sums and was not run again. The final
DEF, database, netlist and SPEF are those signed off in section 6. Each
GDS stream differs from the earlier one only in the date fields of its
library and structure headers. The run took from about 16:52 to 18:03 UTC.

The layout is still not the output of one ``make signoff`` from a clean
checkout, which needs about 9 hours.
