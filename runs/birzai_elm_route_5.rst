.. ============================================================================
.. birzai_elm_route_5.rst : top with sized clock gates and slew margin
.. ============================================================================

=======================================================
birzai_elm route 5: clock gates sized, slew repaired
=======================================================

1 Result
========

The top was built with ``make`` from synthesis to GDS at commit 5d29ba4,
on the slice of ``elm_slice_clean_1`` (byte for byte that of
``elm_slice_route_5``). The build took from 08:13 to 11:57 UTC. The
routed top missed setup by 10.5 ps on one drain path, with one clock pin
0.44 ps over the slew limit and no data pin over it. The ECO swapped that
pin's driver to SLVT, repaired setup by 19 resizes (18 of them threshold
swaps) and routed the result clean in four passes (389, 246, 244 and 0
markers, 26 minutes). The final database meets setup by 1.9 ps at SS and
hold by 3.0 ps at FF as the flow reads them, with no slew or capacitance
miss.

``signoff run signoff/birzai_elm.toml`` on the final database gave
SIGNOFF FAIL with 28 checks passed. Setup (+2.983 ps) and hold
(+6.314 ps) are met over every mode and corner, the electrical check
passed with no pin over its limit, and the port registers came within
20.3 ps of their mean (47.15 ps allowed), so the clocks check failed only
on its pending row, under which nothing failed any more:

.. code-block:: text

   pass port_skew/func/SS/core_clk: 0.020302 ns (at most 0.04715), g_lane[1].u_lane.g_slot[1].word[45]_reg/CLK at 0.3991, mean 0.4194; 0 of 1325 port registers over
   fail pending/port_skew/*: nothing fails under the pending row birzai_elm:clocks:port_skew/*: remove the row

The top's two pending rows were removed, and a second run gave SIGNOFF
PASS with 29 checks passed:

.. code-block:: text

   SIGNOFF PASS birzai_elm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

IR drop is 1.248% at the feed points, power 244.5 mW at TT in the
workload, and the mutation check caught 28 of 30 and 18 of 20, with the
same four survivors as before.

The own checks were run after the first sign-off run. The clock tree now
passes (core_clk 530.7 ps and 95.4 ps of skew, ring_clk 515.3 ps and
44.9 ps), as does flat shift-mode timing. Three tree pins are over 60 ps
(88.8 ps at ``clkbuf_tap_14_6/A``), 70 clock nets leave M6-M7, and flat
func setup at SS misses by 21.8 ps at ``req_data[233]``. The flat run's
port budget counts from 486.3 ps, the mean arrival of both levels'
registers, against 461.6 ps for the top's own registers at sign-off, and
the path loses exactly that difference (+3.0 ps alone, -21.8 ps flat).
The slices' registers therefore sit about 25 ps later in the tree than
the top's, which the tree stage does not yet even out.

2 Changes and their effect
==========================

**Clock gates.** In ``birzai_elm_route_4`` the update dispatcher's
response gate, an ICGx1, drove its tree buffer and the two copies that the
split step had added beside it. On placement estimates its output reached
108 ps, routed 76 ps, and the registers behind it were evened out on the
slow estimate. After routing they came out about 35 ps earlier against
the rest of the tree, which made ``upd_rsp_data[30]_reg`` the earliest
core register (core skew 113.0 ps) and put it 48.2 ps before the port
registers' mean. The tree stage now sizes up every clock gate whose
output is over the 40 ps split limit. The response gate became an ICGx5
(133.4 to 35.9 ps on estimates), and 37 other gates at 40.3 to 40.9 ps
became ICGx2. On the tree stage's estimates the response registers now
arrive with the drain registers (462.6 and 465.3 ps).

**Tap repeaters.** Three tap repeaters whose next repeater had been
legalized 100.1 to 100.3 um away, off a slice, take the root buffer's
BUFx16f. ``clkbuf_tap_14_6/A`` came to 90.44 ps routed (91.7 ps before),
which the ECO's swap then closed. A repeater put into the gap instead
added a stage to the far slice's tap and took its core pin from 309.8 to
327.8 ps on estimates, so it was not kept.

**Slew before detailed routing.** Detailed routing made 18 data nets of
the last top up to 1.51 times slower than their global routes, and the
ECO could not rebuffer them in time. The func repair on the final global
routes now counts misses against 72 ps in place of 90 ps and repairs to
57.6 ps. It buffered 1,863 nets with 3,364 buffers in its first round and
152 more nets in two more rounds. No data pin was over 90 ps after
detailed routing (18 before).

**ECO trigger.** The ECO now repairs setup only when setup is missed, in
place of below its 3 ps aim.

3 Figures
=========

The following table compares the stages with ``birzai_elm_route_4``.
Setup is at SS and hold at FF.

==============================  ====================  ====================
Stage                           route 4               route 5
==============================  ====================  ====================
tree stage setup                -43.6 ps              -27.4 ps
global route setup, hold        +2.9 ps, not listed   +7.8 ps, +9.0 ps
func on final routes            +15.7 ps, +10.0 ps    +12.4 ps, +11.8 ps
routed setup, hold              +2.4 ps, +3.6 ps      -10.5 ps, +3.0 ps
routed slew lines (flow)        57                    1 (a clock pin)
final setup, hold (flow)        +2.4 ps, +2.3 ps      +1.9 ps, +3.0 ps
==============================  ====================  ====================

The routed top lost 22.9 ps of setup from the final global routes, against
13.3 ps in route 4. The worst routed path runs from
``u_drain.counter_clean[30]_reg`` to ``head_ready_reg`` through five
repair buffers on a long net (about 860 ps of data path):

.. code-block:: text

   480.8 ^ u_drain.counter_clean[30]_reg/CLK (SDFHx1_ASAP7_75t_L)
   589.5 ^ load_slew44210/Y (BUFx2_ASAP7_75t_L)
   622.7 ^ wire44209/Y (BUFx2_ASAP7_75t_L)
   651.6 ^ wire44208/Y (BUFx3_ASAP7_75t_L)
  1339.1 ^ head_ready_reg/D (SDFHx1_ASAP7_75t_L)
   -10.5   slack (VIOLATED)

The ECO's detailed route started from 389 markers although its log counts
no rerouted net (the resized cells kept their places), so a routed repair
at the top costs about 11 minutes for its first pass whatever it changes.
