.. ============================================================================
.. birzai_elm_route_7.rst : top with tree buffers moved to their loads
.. ============================================================================

=====================================================
birzai_elm route 7: tree buffers moved to their loads
=====================================================

1 Result
========

The top was built again by ``make`` from synthesis, on the slice of
``elm_slice_clean_1`` and its views of ``views_2``, with one change to the
tree stage. The slice's own stages were not run (``make -o`` on its tree
stage and ECO databases, whose inputs changed only in code that the slice
does not reach). The top's stages ran from 19:46 to 23:04, with detailed
routing from 21:35 to 23:00.

``signoff run`` gave SIGNOFF PASS with 29 checks passed, at +3.8 ps setup
and +7.3 ps hold. The clock slew check now passes at the top, with its
worst pin at 50.4 ps at SS against 63.7 ps, and every own check passes
except the clock layers (49 nets against 51). ``make check-views`` ran as
a whole for the first time and passed at both levels.

2 Change
========

The split step of the tree stage places a split copy that drives tree
buffers beside its original, so a tree buffer one level up came to drive
a dozen buffers in one spot. In ``birzai_elm_route_6``,
``clkbuf_3_3_0_core_clk_regs`` (BUFx12f) drove twelve BUFx12f inputs
(27 fF) in a 2 um box 37 um away, which sign-off read at 62.0 to 63.7 ps.
The wire was on M6 and M7 as intended and held only 4.2 fF, so the loss
was the wire's resistance ahead of the whole cluster. The placement
estimate had kept the net under the split step's 40 ps, so no rule on
estimated slew would have caught it.

A tree buffer whose loads are three or more tree cells inside a 5 um box,
and which stands more than 10 um from them, is now moved along the
straight line to their centre until it stands 5 um from it
(``clock_cluster_reach`` in the top's settings). The wire from the
buffer's own driver to the loads gets no longer, since the buffer moves
on the segment towards them, and its long part carries one input pin.
In the final database of ``birzai_elm_route_6``,
``clkbuf_3_3_0_core_clk_regs`` lay on a shortest path from its driver
(27.3 um from it, and 36.9 um from loads 64.2 um from the driver), while
``clkbuf_3_1_0_core_clk_regs`` stood 18.4 um from its driver and 37.1 um
from loads only 28.5 um from it, so its two nets together got shorter. The tree stage
moved nine buffers:

.. code-block:: text

   clock tree: clkbuf_3_6_0_core_clk_regs moved 31.2 um to its 9 loads on clknet_3_6_0_core_clk_regs
   clock tree: clkbuf_split_62 moved 37.0 um to its 8 loads on clknet_split_62
   clock tree: clkbuf_3_3_0_core_clk_regs moved 30.9 um to its 12 loads on clknet_3_3_0_core_clk_regs

3 Stages
========

The following table gives the worst slack of each stage at SS (setup)
and FF (hold), against ``birzai_elm_route_6``.

=========================  ==================  ==================
Stage                      route_6             route_7
=========================  ==================  ==================
tree, after repair         -46.9 / +10.4 ps    -28.3 / +10.5 ps
global route               +2.3 / +5.4 ps      -4.1 / +6.3 ps
func repair, final routes  +10.6 / +7.6 ps     +13.5 / +11.5 ps
routed                     -2.0 / +1.0 ps      -0.5 / +3.7 ps
final (flow)               +3.9 / +1.0 ps      +4.5 / +3.7 ps
=========================  ==================  ==================

Detailed routing took 34 passes and 85 minutes, from 24,124 markers to 0,
against 20 passes and 67.5 minutes before. The ECO swapped one slew
driver and 38 cells of the worst paths to SLVT and needed no new route:

.. code-block:: text

   eco: routed setup -0.5 ps, hold 3.7 ps, 1 slew or capacitance misses
   eco: 1 drivers swapped to SLVT, setup -0.5 ps, hold 3.7 ps, 0 slew or capacitance misses
   eco: 38 cells swapped for setup, setup 4.5 ps, hold 3.7 ps, 0 slew or capacitance misses

4 Sign-off and own checks
=========================

``signoff run signoff/birzai_elm.toml -j 8 --record`` on the final
database gave SIGNOFF PASS:

.. code-block:: text

   figures: ... power_mw=244.95 period_ns=0.943 setup_slack_ns=0.003781 hold_slack_ns=0.007322 ...
   SIGNOFF PASS birzai_elm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``make own-checks`` then ran on sign-off's files of both levels. The
following table gives the top's figures against ``birzai_elm_route_6``,
whose own checks ran on the flow's final netlist and SPEF.

=============================  ===========================  ===========================
Check                          route_6                      route_7
=============================  ===========================  ===========================
clock slew, worst at SS        63.7 ps, 12 pins over (FAIL) 50.4 ps (pass)
core_clk insertion, skew       519.1 ps, 60.3 ps            526.8 ps, 70.1 ps
ring_clk insertion, skew       541.7 ps, 45.4 ps            540.3 ps, 45.0 ps
flat func setup at SS          +1.1 ps                      +2.2 ps
clock layers                   51 nets (FAIL)               49 nets (FAIL)
SLVT share                     2.6%                         2.5%
=============================  ===========================  ===========================

.. code-block:: text

   clock_slew birzai_elm func SS: 7169 pins, worst 50.4 ps at clkbuf_split_62/A, limit 60 ps, 0 unannotated drivers
   clock_tree birzai_elm SS: core_clk 30999 pins  insertion  526.8 ps (target 600)  skew   70.1 ps (target 100)  ...
   flat_timing func SS: setup WNS 2.2 ps TNS 0.0 ps, hold WNS 20.2 ps TNS 0.0 ps, 0 unannotated drivers, ...
   clock_layers birzai_elm: FAIL, 49 nets above the leaves leave M6-M7, 0 not routed
   scan_shift birzai_elm: pass, 8 chains
   spread_ir birzai_elm VDD: fed at 299 points, worst 8.18 mV (1.17%), ...
   four_state: pass, 441 core and 103 ring samples known after reset, 2022 responses

The worst clock pin is now ``clkbuf_split_62/A``. The core tree's skew
grew by 9.8 ps, with its earliest pin at
``u_dispatch.g_result[2].word[18]_reg/CLK``, and stays 29.9 ps under its
target. Which branch moved it was not traced.

5 Views
=======

``make views`` wrote the top's timing models, one session a corner, and
copied its GDS, SPEF and SDC. It first started the slice's tree stage,
because make walks the prerequisites of the final files that it is told
to take as they are, and was stopped before that stage wrote anything.
The view rule now also names every stage's sum and database as old.
``make check-views`` then passed: both GDS files, both abstracts and the
timing views of both levels at SS, TT and FF and in shift mode were read
back, and the slice's models stayed within 5 ps of the slice's own timing
at each corner.

6 Not run
=========

The build from a clean checkout was not run. The top's models are read
back but not compared with the top's own timing.
