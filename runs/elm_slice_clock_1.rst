.. ============================================================================
.. elm_slice_clock_1.rst : clock trunks below M5 in the global route
.. ============================================================================

=====================================================
elm_slice clock 1: clock trunks below M5
=====================================================

1 Result
========

The clock layer check fails at both levels. In the slice, 76 nets above
the leaves leave M5-M6, and at the top 57 leave M6-M7. The wire outside
the pair is already in the global route guides, so the global router puts
it there. No change to the flow was found that keeps these nets on their
pair, so the flow is unchanged and the check still fails.

2 Cause
=======

Every stray guide in the slice is a horizontal M4 segment that starts at
a pin of the net and ends at an M5 via. Vertical segments stay on M5, and
horizontal segments between Steiner points stay on M6. The router still
applies the clock range. When the range is widened to M2-M6, the same nets
spread over M2 and M3 (169 nets, 3,950 um outside M5-M6), so they are
treated as clock nets above the leaves. The router also takes M4 for
these nets when they are routed alone on an empty grid (32 of 170 nets,
1% usage). The congestion rounds and the layer adjustments therefore do
not cause it.

The stray nets are mostly those that reach layer assignment without a
non-default rule. The following table counts the nets above the leaves in
the shift stage route.

==============================  ======  =========
Rule at layer assignment        Nets    Stray
==============================  ======  =========
tree rule kept                  71      3
tree rule disabled (GRT-0273)   65      57
no rule from the tree           34      21
==============================  ======  =========

A rule with default width and spacing on the 34 nets without one did not
change this. 17 of those 31 were still stray, and the router disabled 3 of
them. The rule alone is therefore not the cause either.

3 Trials
========

Each trial repeats the first route of the shift stage on the slice's
``5_1_grt.odb`` at 4 threads. A guide counts as stray when it lies outside
M5-M6 and spans more than one 0.57 um gcell, so pin access stacks do not
count.

=====================================  ======  =========  ========  ==========
Trial                                  Stray   Stray M4   Overflow  Route time
                                       nets    (um)
=====================================  ======  =========  ========  ==========
flow as is                             81      1011       0         286 s
clock range M2-M6                      169     556        0         6 s
default rule on nets without one       77      851        0         418 s
``-use_cugr``                          0       0          6976      4 s
nets above the leaves alone            32      359        0         6 s
same, clock range M6-M6 set in odb     135     1372       0         74 s
=====================================  ======  =========  ========  ==========

The baseline matches the stage's own ``5_1_shift.odb`` box for box. CUGR
keeps the clock nets on M5-M6 but leaves 9,497 nets with overflow, so it
cannot replace FastRoute. It routes every net even when only some are
selected, and then crashes in ``saveGuides`` (signal 11). A second route
of the nets above the leaves alone, with the signal range narrowed to
M5-M6, stopped with GRT-0228 (edge usage 801, limit 800). With the signal
range left at M2-M6 it kept every other net's guides but still left 32
nets stray.

The top's ``5_1_shift.odb`` shows the same pattern one layer higher. 46
nets have stray guides, 77 of them on M5 (298 um) and 22 on M4 (125 um).
No trial was run at the top.

4 Open
======

The global router's own documentation and source are not installed, so
the rule that lets these segments leave the clock range was only seen from
outside. No detailed route was run. The check, its 1 um pin access reach
and the requirement of M5-M6 in the slice and M6-M7 at the top are
unchanged.
