.. ============================================================================
.. birzai_elm_route_4.rst : top with the drain read retimed and new trees
.. ============================================================================

======================================================
birzai_elm route 4: drain read retimed, trees rebuilt
======================================================

1 Result
========

The top was built with ``make`` from synthesis to GDS on the slice of
``elm_slice_route_5``, with the drain unit's counter read taken a cycle
earlier (commit 5cf15fc), the tree changes of ``birzai_elm_cts_2`` with a
split limit of 40 ps (commits 1d47e66 to 3c6e3dd), and the ECO of commits
12c5bfd to its comment fix. The routed top meets setup (+2.4 ps at SS)
and hold (+3.6 ps at FF) on its extracted wires, with 57 lines of slew
misses in the report over both corners. The ECO swapped 18 drivers to
SLVT, which left 18 and kept hold at +2.3 ps, and its routed repair was
stopped by hand (section 2).

``signoff run signoff/birzai_elm.toml`` on the final database gave SIGNOFF
FAIL with 26 checks passed. Setup (+2.4 ps) and hold (+7.6 ps) are met
over every mode and corner, so the slack check failed only on its pending
row, under which nothing failed any more. The electrical check stayed
open on 18 pins over the slew limit at SS, and the clocks check failed on
one port register:

.. code-block:: text

   fail slew/func/SS: 18 pins over; worst place40664/A 0.1024 ns (at most 0.09), _23808_/B2 0.09872 ns (at most 0.09)
   fail port_skew/func/SS/core_clk: 0.048212 ns (at most 0.04715), upd_rsp_data[30]_reg/CLK at 0.378, mean 0.4262; 1 of 1325 port registers over

IR drop is 1.233% at the feed points, power 244.0 mW at TT in the
workload, and the mutation check caught 28 of 30 and 18 of 20, with the
same four survivors as before. The pending rows were brought to this
result, and a second run with them gave SIGNOFF OPEN with 27 checks
passed, the clocks and electrical checks open on their rows.

2 Changes and their effect
==========================

**Drain counter read.** The last top missed setup by 13.1 ps from
``u_drain.counter_clean[8]_reg`` to ``u_drain.apply_value[28]_reg``: the
32-way read of the counter file, its patch with the stored results and
the patch with the results of the same edge, about 900 ps of logic and
wire in one cycle. The read is now registered a cycle earlier, from the
completion group's index and from the grant generation, and is patched
with the results stored at the last edge (new ``retire_*`` registers) as
well as with those stored since and those of the same edge. The cycle
behaviour is unchanged: all 12 bench runs pass on the RTL, and a mutant
that drops the patch from the last edge fails ``contention`` and
``fill``. Synthesis gives 19,774 cells, 649 more than before. The drain
paths left the worst lists: at global route the worst path is an input
port (+2.9 ps), where the last build had the drain path there.

**Trees.** With the changes of ``birzai_elm_cts_2`` the tree stage hung
the 4,278 core and 208 ring sinks between 276.0 and 498.4 ps (mean 482.7
ps) and between 294.6 and 494.5 ps (mean 480.4 ps), against 752.6 ps of
insertion before. The split step split 55 nets over 40 ps on estimates.
Each slice's ring pin arrives 5.7 to 20.6 ps after its core pin.

**ECO.** The swap step kept its database:

.. code-block:: text

   eco: routed setup 2.4 ps, hold 3.6 ps, 57 slew or capacitance misses
   eco: 18 drivers swapped to SLVT, setup 2.4 ps, hold 2.3 ps, 18 slew or capacitance misses
   eco: swapped database kept

The routed repair then inserted 8 slew buffers and swapped one cell, and
rerouted 10 nets. Its detailed route started from 598 markers after its
first pass, at about 8 minutes a pass on the top, and it was stopped by
hand in its second pass to leave time for sign-off, so ``5_3_eco.odb`` is
the swapped database. The pins left over the limit are the outputs of the
update dispatcher's response clock gate (108.7 ps), whose ICGx1 drives
its tree buffer and two split copies, and logic pins up to 109.4 ps
(``place40664/A``) and 104.7 ps (``ring_out_data[0]_reg/D``).

**Slice views.** The top's synthesis read the slice's views as they were
written before the slice's ECO swapped two drivers to SLVT. The top was
then built with ``make -o`` on those views, and its sign-off reads the
views of the final slice, whose Liberty models differ from them. The LEF
is the same. The stage sums of the top hash the slice's views, so a
``make`` of the final stage after the ECO ran the top's synthesis again
(19,774 cells, as before) and its floorplan, and was stopped in the grid
stage. Those two outputs were replaced; every later database is the
build's. The final stage and the GDS were then run with their stage
scripts by hand, and a plain ``make`` builds the top again from its
synthesis.

3 Figures
=========

The following table gives the top at each stage. Setup is at SS and hold
at FF, on estimated wires up to the tree, on global routes after it, and
extracted from the route on.

==============  =========  ==========  ==========  ==========
Stage           Setup WNS  Setup TNS   Hold WNS    Area (um2)
==============  =========  ==========  ==========  ==========
placement       +39.4      0.0         not timed   92,790
tree            -43.6      -590.5      +10.9       not read
global route    +2.9       0.0         +2.3        92,882
func repair     +15.7      0.0         +10.0       92,915
routed          +2.4       0.0         +3.6        92,915
ECO swap        +2.4       0.0         +2.3        92,915
==============  =========  ==========  ==========  ==========

The func repair on the final routes left seven clock pins over the 90 ps
slew limit, the worst the first repeater of a tap chain
(``clkbuf_tap_14_6/A``, 133.3 ps) and the outputs of the response clock
gate of the update dispatcher, whose ICGx1 drives its tree buffer and the
two copies that the split step gave it (113.9 ps).

4 Open
======

- Slew: 18 pins, for the ECO's routed repair to buffer.
- Port register skew: ``upd_rsp_data[30]_reg`` is 48.2 ps early, which
  also puts the core skew at 113.0 ps in the own clock tree check.
- Clock slew: 7 tree pins over 60 ps at SS (91.7 ps at
  ``clkbuf_tap_14_6/A``).
- Flat func SS setup: -7.5 ps from ``req_data[287]`` to
  ``g_lane[5].u_lane.head_target[5]_reg``, met by the top alone. The flat
  run takes its port budgets from the mean arrival of both levels'
  registers, which is taken to be the cause but was not confirmed.

The own checks on this build gave the following. Clock layers and the
scan shift simulation were not run on it, for time.

====================  =======  ==================================================
Check                 Result   Figure
====================  =======  ==================================================
grade                 pass     derates and limits in force in the func runs
SLVT share            pass     1.7% of 44,314 cells
clock tree            fail     core_clk 532.6 ps, 113.0 ps skew; ring_clk 520.4
                               ps, 49.0 ps skew (SS)
clock slew            fail     7 pins over 60 ps at SS, worst 91.7 ps
flat timing, shift    pass     hold +24.9 ps SS, +8.0 ps FF, +18.5 ps TT
flat timing, func     fail     setup -7.5 ps at SS; FF and TT pass
====================  =======  ==================================================

Flat shift-mode hold, -75.8 ps at SS on the last top, is now met, so the
slice's margins between its trees (``elm_slice_route_5``) hold.
