.. ============================================================================
.. merge_1.rst : the changes after release 1.0 built together
.. ============================================================================

===========================================
Merge 1: the changes after 1.0 together
===========================================

The changes after release 1.0 were each judged on a trial of their own
(records ``birzai_elm_pins_1``, ``birzai_elm_ir_2``,
``birzai_elm_clock_1``, ``elm_slice_clock_5``, ``elm_slice_timing_1``,
``repeat_1`` and ``views_3``). Three runs then built them together by
``make`` in scratch checkouts, starting from the release build's
databases, so that a stage ran only where its inputs had changed.

1 Runs
======

The following table gives the three runs. Each commit is the one checked
out, with the constraints-first global route added by hand where marked.

======================  =========  ==============================  =========================
Run                     Level      Flow                            Stages run
======================  =========  ==============================  =========================
``elm_slice_merge_1``   slice      ee2db35 + constraints first     floorplan to final
``birzai_elm_merge_1``  top        186b537, release slice views    synthesis to func repair
``elm_slice_merge_2``   slice      f7499bb                         synthesis to final
======================  =========  ==============================  =========================

``elm_slice_merge_1`` has the one-corner timing, the FF hold derates, the
split tree stage and the constraints read before the first global route,
but neither the band rule, the second read of the constraints, the leaf
split nor the ECO's retry. ``birzai_elm_merge_1`` has every top change
(pins, grid, trunk cells clear of the straps, timing, tree stage) on the
slice views of ``elm_slice_clean_2``, and was stopped when its detailed
route began, to leave the cores to ``elm_slice_merge_2``, which has every
change of both levels.

2 Slice
=======

The following table gives the slice's figures at each stage beside the
release build. Setup is at SS and hold at FF, in ps.

=================================  =====================  =====================  =====================
Figure                             ``elm_slice_clean_2``  ``elm_slice_merge_1``  ``elm_slice_merge_2``
=================================  =====================  =====================  =====================
tree stage setup / hold            -5.5 / +4.6            +3.7 / +5.4            +27.4 / +5.0
global route, after repair         +8.5 / -33.7           -7.2 / -12.1           +13.6 / +3.4
final global routes (func)         -13.4 / +12.0          -5.5 / +12.0           +25.0 / +12.0
routed, ECO stage                  -3.1 / +6.3            +0.8 / +8.1            not reached
final, one corner a session        +0.5 / +8.4            +4.6 / +8.1            not reached
detailed route                     1 h 34 min             48 min                 over 70 min, 75 markers
clock nets off M5-M6               74                     64                     not routed
worst register clock pin at SS     52.2                   185.6                  not routed
=================================  =====================  =====================  =====================

The final figures of ``elm_slice_clean_2`` are sign-off's, which the
one-corner reading equals (record ``elm_slice_timing_1``). The clock
figures of the merge runs come from ``scripts/clock_layers.tcl`` and
``scripts/clock_slew.tcl`` run on the flow's final database, netlist and
SPEF.

In ``elm_slice_merge_1`` the ECO swapped two drivers to SLVT, and its
routed repair stopped twice on DRT-1231 and was abandoned, so the swapped
database stands. Nine register clock pins are over 60 ps at SS. The worst
two, ``row_key[1868]`` and ``row_key[1869]`` at 185.6 ps, are the top key
bits of a node row, which lie far from the rest of their row on a leaf of
the row's clock gate, as in ``elm_slice_clock_4``. The other seven, up to
62.3 ps, are on one leaf of the lookup pipeline's entry and root keys,
the leaf that ``elm_slice_clock_5`` also found over the limit. Reading the
constraints before the first global route therefore needs the leaf split
that ``elm_slice_merge_2`` adds. In ``elm_slice_merge_2`` the tree stage
split 31 leaves of node rows 32 to 63 that spread over 41 to 73 um.

The detailed route of ``elm_slice_merge_2`` did not end before this
record was written. After 70 minutes it was in its seventh pass with 75
markers (17,320 after the first), and for the last 14 minutes only one
thread was busy, on one region of the slice. The slice trial with the band
rule alone (``elm_slice_clock_5``) also needed 13 passes and 2 h 45 min,
while ``elm_slice_merge_1``, without the band rule, routed in 48 minutes
with no marker left. The band rows hold no tree cell after the rule, so
the cells that it moves crowd the rows between the bands, and that is the
likely cause. Which region holds the markers was not read.

3 Top
=====

The following table gives the top's figures beside the release build.
Setup is at SS and hold at FF, in ps.

=================================  ========================  ========================
Figure                             ``birzai_elm_clean_1``    ``birzai_elm_merge_1``
=================================  ========================  ========================
placed setup                       +3.0                      +14.9
tree stage setup / hold            -28.3 / +10.5             -4.0 / +10.7
global route, before repair        -32.1 / +1.2              -150.4 / +7.8
global route, after repair         -3.7 / +3.2               +7.9 / +10.4
global route overflow              0                         0
final global routes (func)         +14.0 / +11.9             +9.3 / +11.9
shift and func stages              88 min                    23 min
=================================  ========================  ========================

The tree stage moved 355 of 979 trunk cells clear of the straps, 0.78 um
on average, and none was short of tracks after repair. The miss before
repair at global route is the drain's path to an update response
register, whose repeaters lie on both sides of ``u_slice1`` (record
``birzai_elm_pins_1``), and the stage's repair closed it. The floorplan
check held every target on the placed and the global-routed database.
The top's detailed route, ECO, final stage and sign-off were not run.

4 Not run
=========

Neither level was built from a clean checkout, the top was not routed
with the new flow, and no sign-off or own check ran on the merged top.
The views of ``elm_slice_merge_2`` were not written, so the top ran on the
release slice views.
