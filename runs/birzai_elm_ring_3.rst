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

The shift pass at SS found 5 endpoints under its margin and inserted
5 hold buffers.

5 Slice
=======

The slice's ECO stage was run again at df41efd in a copy of the build of
``elm_slice_clean_4`` (``make build/elm_slice/6_final.odb``). Its func
pass took the same steps as before (4 drivers to SLVT, one buffered
net, repair route ``513. 498. 492. 73. 35. 8. 3. 3. 0.``), its shift
pass found shift hold met at +10.9 ps, and the stage wrote a
``5_3_eco.odb`` equal byte for byte to that of ``elm_slice_clean_4``, so
the final stage was not run again.
