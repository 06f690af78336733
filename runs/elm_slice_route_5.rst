.. ============================================================================
.. elm_slice_route_5.rst : slice with hold margin between its trees
.. ============================================================================

======================================================
elm_slice route 5: hold margin between the two trees
======================================================

1 Result
========

The slice was built again from its shift stage, on the databases of
``elm_slice_route_4``, with the shift-stage hold repair of commit 2c5bad4.
The routed slice holds in shift mode with the margins that the top needs,
but two pins were 3.7 and 4.6 ps over the 90 ps slew limit, and the flow
read setup at -3.1 ps at SS on an input path. The ECO of commit 7f46c22
stopped three times in its detailed route and did not converge. The ECO
of commits 12c5bfd and b05b52c swaps the two drivers to their SLVT
flavour, which needs no new wire, and keeps that database: both pins came
to 84 ps. Its routed repair then stopped in the resizer (RSZ-0074) and was
abandoned.

``signoff run signoff/elm_slice.toml`` on the final database gave SIGNOFF
PASS with 28 checks passed: setup +0.5 ps and hold +8.4 ps over every mode
and corner, power 28.19 mW at TT in the workload. The run before the swap
failed only the electrical check on the two pins. Both are in
``runs/signoff.csv``.

2 Cause and fix
===============

**Hold between the trees.** Flat timing of ``birzai_elm_route_3`` failed
shift-mode hold by 75.8 ps at SS on the slice's paths from its core
registers into its ring registers (``held_rdata`` to ``access_rdata``)
and by 23.0 ps in the other direction (``ring_rst`` and ``reg_wdata`` into
the request synchronizer and the counters). Alone, the slice had about
+19 and +15 ps on those paths. At the top the two clock pins of a slice
come from trees that share nothing, so the grade derates part their early
and late arrivals by more than the slice sees. The shift stage now finds
the registers that capture from the other tree and gives their clock pins
extra hold uncertainty for its repair only: 110 ps into ring registers,
50 ps into core registers. The smaller figure keeps the counters'
setup, since ``lookups[31]`` had 55.6 ps of func setup slack at the shift
stage.

.. code-block:: text

   shift: 36 registers on the ring_clk tree capture from the core_clk tree, hold margin +110 ps
   shift: 130 registers on the core_clk tree capture from the ring_clk tree, hold margin +50 ps
   [INFO RSZ-0032] Inserted 1228 hold buffers.
   shift timing at slow: setup WNS 4783.7 ps, TNS 0.0 ps, hold WNS 35.1 ps, TNS 0.0 ps
   shift timing at fast: setup WNS 4881.5 ps, TNS 0.0 ps, hold WNS 12.0 ps, TNS 0.0 ps

**Cost in func setup.** The 1,228 buffers (89 um2) crowd the core and the
func repair on the final routes ended at -13.5 ps after three rounds,
where the last build ended at -0.8 ps. The worst path is the input
``su_valid`` through its buffer tree to ``probe_key``. The route gained
10.3 ps, less than the 13.3 ps of the last build, and the routed slice
missed by 3.1 ps on the same path.

**ECO.** The first repair inserted 2 slew buffers and resized one cell, and
could not repair setup (RSZ-0062). Its detailed route stopped twice on a
pin without an access point (``u_slice_ring.lookups[30]_reg/SI``, then
the record RAM's ``wd_in[2]``), on nets that it had not touched. The third
attempt ran, but its markers went from 1,105 to 978 and 980 in three
passes, and it was stopped by hand after 20 minutes. The ECO now first
swaps the driver of each pin over its slew or capacitance limit to the
SLVT flavour of the same cell, and keeps that database if it is no worse:

.. code-block:: text

   eco: routed setup -3.1 ps, hold 6.3 ps, 2 slew or capacitance misses
   eco: 2 drivers swapped to SLVT, setup -3.1 ps, hold 6.3 ps, 0 slew or capacitance misses
   eco: swapped database kept
   eco: repair abandoned (RSZ-0074), database before it kept

The flow reads setup 3.6 ps worse than sign-off on the input ``su_valid``
to ``probe_key``, which sign-off passes at +0.5 ps. The cause of that
difference was not looked for.

**Stage sums.** The top's tree script changed during this build (commit
1d47e66). Run from the slice's placed database in one workspace, the old
and the new script wrote byte-identical tree databases, with the same log.
The tree database of this build, from the clean build of 0e59407, differs
from both by the orientation of two cells. The slice was therefore
finished with ``make -o build/elm_slice/4_cts.odb``, and its tree stage
sum still holds the old script's hash, so a plain ``make`` would build the
slice again from its tree.

3 Figures
=========

The following table gives the slice at each stage. Setup is at SS and
hold at FF, on global routes up to the func repair and extracted from the
route on.

==============  =========  ==========  ==========  ==========
Stage           Setup WNS  Setup TNS   Hold WNS    Area (um2)
==============  =========  ==========  ==========  ==========
shift hold      not timed  not timed   +12.0       6,688
func repair     -13.4      -123.1      +12.0       6,711
routed          -3.1       -18.4       +6.3        6,711
final           -3.1       -18.4       +6.3        6,711
==============  =========  ==========  ==========  ==========

The following table gives the func repair rounds.

=========  ======  ========  ========
Round      Misses  Setup     Hold
=========  ======  ========  ========
before     65      -33.6     +4.9
1          0       -17.3     +11.9
2          0       -13.5     +12.0
3          0       -13.4     +12.0
=========  ======  ========  ========

The detailed router's markers fell as follows, over 12 passes in about
110 minutes on 8 threads.

==========  ======  =====  =====  ===  ===  ==  ==  ==  =  =  =  =
Pass        0       1      2      3    4    5   6   7   8  9  10 11
==========  ======  =====  =====  ===  ===  ==  ==  ==  =  =  =  =
Markers     17,598  4,123  3,586  363  108  42  29  29  3  3  1  0
==========  ======  =====  =====  ===  ===  ==  ==  ==  =  =  =  =

The own checks on the final database pass except the clock layers. The
following table gives them.

====================  =======  ==================================================
Check                 Result   Figure
====================  =======  ==================================================
grade                 pass     derates and limits in force in all 6 runs
SLVT share            pass     2.0% of 27,554 cells
clock tree            pass     core_clk 246.6 ps insertion, 27.3 ps skew at SS
clock slew            pass     worst 52.2 ps at SS
scan shift            pass     2 chains of 1,716 flops
clock layers          fail     74 nets above the leaves leave M5-M6 (67 before)
====================  =======  ==================================================

A first run of the own checks began while sign-off was still writing its
timing runs, and the grade check then failed on 5 of 6 runs for want of
sign-off's effective SDC. It was run again after sign-off.

4 Open
======

- The sign-off setup margin is 0.5 ps, on ``su_valid`` to ``probe_key``,
  where the last build had 12.9 ps. The ECO's routed repair, which would
  be the stage to widen it, stops on this slice (DRT-1231, then RSZ-0074).
- Whether the margins hold flat is read on the top built on these views
  (``birzai_elm_route_4``).
