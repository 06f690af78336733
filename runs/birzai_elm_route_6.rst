.. ============================================================================
.. birzai_elm_route_6.rst : top on the derated slice models, new taps
.. ============================================================================

======================================================
birzai_elm route 6: derated slice models and tap paths
======================================================

1 Result
========

The top was built again by ``make`` from synthesis on the slice of
``elm_slice_clean_1``, whose views were written again with the derated
models of record ``views_2``, and with the two tree changes of commit
ab13234. The slice's own stages were not run (``make -o`` on its tree
stage and ECO databases, whose inputs changed only in code that the slice
does not reach). The top's stages ran at the pinned thread counts from 14:40 to
17:43 up to detailed routing. The ECO stage first ran as in
``birzai_elm_route_5`` and kept the routed database, and then ran again
with the flavour step of commit 32308eb, which ended at 18:48.

The flow's final database meets setup by +3.9 ps at SS and hold by
+1.0 ps at FF. ``signoff run`` gave SIGNOFF PASS with 29 checks passed,
at +3.3 ps setup and +6.9 ps hold. Flat timing across both netlists now
meets setup and hold in both modes at every corner, with func setup at SS
+1.1 ps against -21.8 ps before, and the clock tree check passes with
60.3 ps of ``core_clk`` skew against 95.4 ps. Twelve clock tree pins are
over 60 ps at SS, from 62.0 to 63.7 ps, and all of them load one net
(section 4). The clock layer check fails on 51 nets against 70.

2 Changes
=========

**Slice models.** The top's synthesis, tree and repair read the slice's
models of ``views_2``, which carry the grade derates. The tree stage takes
the slice's insertion as 216.9 ps on ``core_clk`` and 207.8 ps on
``ring_clk`` at SS, against 197.0 ps and 188.3 ps before. The top's flow
now times the paths into the slice as the slice does, and derates the
slice's output arcs a second time (``views_2``), which is pessimistic.

**Tap paths.** A tap chain to a slice pin now follows the path, among the
two L-shaped paths and those that turn through a channel between slice
columns or rows, that crosses least of the slices and then is shortest.
The chain to ``u_slice7/core_clk`` had taken the L along the die edge and
up through ``u_slice3``, because the other L started 2 um inside the next
column, and after legalization ``clkbuf_tap_14_5`` drove
``clkbuf_tap_14_6`` 100.3 um away. On the placed top the tree stage now
leaves one tap span over 70 um (71.6 um), against four before (up to
101.2 um).

**Long tree nets.** Split copies of a tree buffer that drive other tree
buffers stand beside their original, and seven of them drove a leaf
buffer 96 to 112 um away. ``clkbuf_split_14`` drove
``clkbuf_leaf_142_core_clk_regs`` by the south pins from the spine, which
sign-off read at 65.2 ps in ``birzai_elm_route_5``. A tree buffer more
than 1.6 tap spacings (96 um) from a tree load after legalization now gets
repeaters along the same paths.

3 Stages
========

The following table gives the worst slack of each stage at SS (setup)
and FF (hold), against ``birzai_elm_route_5``.

=========================  ==================  ==================
Stage                      route_5             route_6
=========================  ==================  ==================
tree, after repair         -27.4 / +9.4 ps     -46.9 / +10.4 ps
global route               +7.8 / +9.0 ps      +2.3 / +5.4 ps
func repair, final routes  +12.4 / +11.8 ps    +10.6 / +7.6 ps
routed                     -10.5 / +3.0 ps     -2.0 / +1.0 ps
final (flow)               +1.9 / +3.0 ps      +3.9 / +1.0 ps
=========================  ==================  ==================

The tree stage's miss is the input port paths into the lanes'
``head_target`` registers, as before, now with four hold buffers ahead of
the logic on ``req_data[325]``. The port budget counts from the late
mean of the registers, while the capture register's clock is early, so
the grade's clock derates (0.95 early, 1.11 late) take about 80 ps of the
period from these paths at an insertion of 500 ps. Detailed routing took
20 passes and 67.5 minutes, from 24,231 markers to 0.

The routed top missed setup by 2.0 ps at ``head_ready_reg`` and met hold
by 1.0 ps at FF. The ECO's resizer repair closed it on estimates with one
flavour swap and one pin swap. The pin swap's net had to be routed again,
and the first detailed route stopped on a pin without an access point
(DRT-1231 at ``g_lane[7].u_lane.g_slot[1].word[9]_reg/SI``). The second
route stood at 283 markers after ten passes, so the ECO kept the routed
database:

.. code-block:: text

   eco: detailed route attempt 1 stopped (DRT-1231), 1 nets named
   eco: repair abandoned (detailed route ended with 283 markers), database before it kept

The ECO now repairs a setup miss first by flavour swaps on the worst
paths, which keep every footprint and pin, so the routed wires stand and
no detailed route is needed. The resizer's own flavour move
(``repair_timing -sequence vt_swap``) stopped the session with signal 11
in the global router's callback, so the step swaps the cells of the
worst path from its report, a path at a time, and checks that no
footprint changed. The step runs only at the top, because the slice's
routed database, which it would change, is the signed-off one:

.. code-block:: text

   eco: routed setup -2.0 ps, hold 1.0 ps, 0 slew or capacitance misses
   eco: 39 cells swapped for setup, setup 3.9 ps, hold 1.0 ps, 0 slew or capacitance misses
   eco: swapped database kept

4 Sign-off and own checks
=========================

``signoff run signoff/birzai_elm.toml -j 8`` on the final database gave
SIGNOFF PASS in 30 minutes:

.. code-block:: text

   figures: ... power_mw=244.89 period_ns=0.943 setup_slack_ns=0.003347 hold_slack_ns=0.006882 ...
   SIGNOFF PASS birzai_elm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The port registers came within 21.0 ps of their mean on ``core_clk``
(47.15 ps allowed), IR drop is 1.204% on VSS and 1.163% on VDD at the feed
points, power at TT in the workload is 244.9 mW, and the mutation check
caught 28 of 30 and 18 of 20, with the same four survivors.

The own checks of the top were run on the flow's final netlist and SPEF
(``TOP_NETLIST``, ``TOP_SPEF``) beside the sign-off run, and with the
slice's sign-off files of ``elm_slice_clean_1``. The following table
compares them with ``birzai_elm_route_5``, whose checks ran on sign-off's
files.

=====================================  ==========================  ==========================
Check                                  route_5                     route_6
=====================================  ==========================  ==========================
flat func setup, SS                    -21.8 ps                    +1.1 ps
flat func hold, FF                     +6.3 ps                     +6.9 ps
flat shift hold, SS / FF / TT          +12.3 / +9.9 / +19.3 ps     +17.9 / +6.9 / +14.9 ps
core_clk insertion, skew               530.7 ps, 95.4 ps           519.1 ps, 60.3 ps
ring_clk insertion, skew               515.3 ps, 44.9 ps           541.7 ps, 45.4 ps
clock pins over 60 ps, SS              3 (88.8 ps)                 12 (63.7 ps)
clock nets off their layer pair        70                          51
SLVT share                             2.8%                        2.6%
scan shift, eight chains               pass                        pass
=====================================  ==========================  ==========================

The flat port budget now counts from about the top's own mean, because
the tree places the slices by their latest register (216.9 ps) rather
than by 197.0 ps. The twelve slow clock pins are the inputs of ten split
copies and two tree buffers that stand together at (144.8, 169.0) on the
net of ``clkbuf_3_3_0_core_clk_regs``, a BUFx12f 37 um away. A split copy
that drives tree buffers stands beside its original, so each further
split of those nets added one more load to the same driver. The tap spans
of ``birzai_elm_route_5`` are gone: no tap repeater of the final top
drives a load more than 65.8 um away.

The slice's timing models, written again for this build, were compared
with the slice's own timing at every corner, and every figure was within
the 5 ps margin (``views_2``).

5 Not run
=========

``make check-views`` as a whole, and with it the top's views and their
read-back. Flat timing, the clock checks, the SLVT share and the scan
shift on sign-off's own netlist and SPEF of this top (they ran on the
flow's, beside the sign-off run). The grade set-up check and the
spread-current IR check ran on sign-off's files and pass (1.17% at the
worst feed point). The four-state simulation, which reads the RTL. The
slice was not built again, and the clock arrival table of the integration
notes was not measured again.
