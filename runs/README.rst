.. ============================================================================
.. README.rst : flow runs of the slice and the top
.. ============================================================================

==================
Birzai-ELM runs
==================

1 Runs
======

Each run goes from synthesis through the stage given with the flow of
``flow/flow.mk``. Timing is read at SS with the grade derates, 5% OCV,
10% on the RAMs and 28 ps of setup uncertainty. Up to placement it rests
on estimated wires and ideal clocks. From the clock tree on, the clocks
are propagated and hold is read at FF, on estimated wires at the tree
and on global routes after it. The following table lists the runs.

==================  ============  =======  =======  =======  ========  =======  ==========  =========
Run                 Stage         WNS      TNS      Hold     Overflow  DRC      Area        Commit
==================  ============  =======  =======  =======  ========  =======  ==========  =========
elm_slice_place_1   placement     -111.5   -219.3   not run  not kept  not run  5,950 um2   9739aa5 +
elm_slice_place_2   placement     +3.7     0.0      not run  2.05%     not run  6,095 um2   51e89f2 +
elm_slice_place_3   placement     -2.3     -37.9    not run  1.64%     not run  6,096 um2   51e89f2 +
elm_slice_place_4   placement     +22.4    0.0      not run  1.35%     not run  6,100 um2   fa57b72 +
birzai_elm_place_1  placement     -11.8    -23.2    not run  19.86%    not run  91,787 um2  1eb764d +
birzai_elm_place_2  placement     -42.7    -52.7    not run  19.86%    not run  91,813 um2  fa57b72 +
birzai_elm_place_3  placement     -1.4     -1.4     not run  19.86%    not run  91,801 um2  fa57b72 +
birzai_elm_place_4  placement     +11.0    0.0      not run  18.98%    not run  91,807 um2  fa57b72 +
elm_slice_route_1   global route  -0.2     -0.2     +6.7     0         3,049    6,529 um2   a9c8d6f +
birzai_elm_cts_1    tree          -463.0   -5,743   -236.7   not run   not run  not kept    fa57b72 +
elm_slice_route_2   GDS           +7.1     0.0      +6.8     0         0        6,529 um2   6a7f186
birzai_elm_probe_1  global route  not run  not run  not run  484, 0    not run  91,807 um2  74e2585
birzai_elm_grt_1    global route  -26.7    -65.0    +3.6     0         not run  92,320 um2  7194f04 +
birzai_elm_route_1  GDS           -13.7    -161.7   -5.2     0         0        92,374 um2  6a7f186 +
elm_slice_route_3   GDS           -15.4    -187.5   +3.9     0         0        6,595 um2   af1a7f2 +
birzai_elm_route_2  GDS           -22.6    -39.7    -14.3    0         0        92,789 um2  9634e89
birzai_elm_probe_2  global route  +12.4    0.0      +11.8    0         not run  92,836 um2  0e59407 +
elm_slice_route_4   GDS           +12.5    0.0      +4.4     0         0        6,623 um2   0e59407
birzai_elm_route_3  GDS           -13.1    -26.9    -2.9     0         0        92,854 um2  0e59407
birzai_elm_cts_2    global route  +12.1    0.0      +7.1     0         not run  92,705 um2  2c787c8 +
elm_slice_route_5   GDS           -3.1     -18.4    +6.3     0         0        6,711 um2   b05b52c
birzai_elm_route_4  GDS           +2.4     0.0      +2.3     0         0        92,915 um2  12c5bfd
elm_slice_clean_1   GDS           -3.1     -18.4    +6.3     0         0        6,711 um2   5d29ba4
elm_slice_drt_1     route trial   +22.1    0.0      +12.0    0         0        not kept    5d29ba4 +
birzai_elm_route_5  GDS           +1.9     0.0      +3.0     0         0        93,233 um2  5d29ba4
birzai_elm_cts_3    tree trial    -25.1    -488.6   -11.1    not run   not run  not kept    4fbf92f +
birzai_elm_route_6  GDS           +3.9     0.0      +1.0     0         0        93,282 um2  32308eb
elm_slice_clock_3   route trial   -4.3     -27.7    +9.3     0         0        not kept    35fef31 +
birzai_elm_route_7  GDS           +4.5     0.0      +3.7     0         0        93,291 um2  8b1f971
elm_slice_clean_2   GDS           -3.1     -18.4    +6.3     0         0        6,711 um2   7c054f6
birzai_elm_clean_1  GDS           +3.7     0.0      +3.0     0         0        93,292 um2  7c054f6
elm_slice_clock_4   route trial   +15.6    0.0      +8.3     0         0        not kept    76965d7 +
birzai_elm_pins_1   global route  +7.0     0.0      +7.0     0         not run  92,911 um2  3871875 +
elm_slice_timing_1  final trial   +0.5     0.0      +8.4     0         0        6,711 um2   3871875 +
repeat_1            tree trial    -26.9    -245.0   +6.2     not run   not run  92,766 um2  3871875 +
birzai_elm_ir_2     global route  -4.1     -4.1     +7.2     0         not run  92,933 um2  3871875 +
birzai_elm_clock_1  GDS           +4.7     0.0      +4.6     0         0        93,286 um2  3871875 +
elm_slice_clock_5   GDS trial     +15.1    0.0      +8.0     0         0        6,699 um2   3871875 +
elm_slice_merge_1   GDS trial     +4.6     0.0      +8.1     0         0        not kept    ee2db35 +
birzai_elm_merge_1  func repair   +9.3     0.0      +11.9    0         not run  not kept    186b537
elm_slice_merge_2   route trial   +25.0    0.0      +12.0    0         not run  not kept    f7499bb
birzai_elm_chain_1  ECO trial     +18.3    0.0      -5.4     0         0        not kept    bab7636 +
elm_slice_clean_3   GDS           +15.0    0.0      +8.2     0         0        6,690 um2   bab7636
elm_slice_pad_1     route trial   +25.8    0.0      +12.0    0         165      not kept    bab7636 +
elm_slice_band_1    route trial   +2.4     0.0      +12.1    0         0        not kept    bab7636 +
birzai_elm_ring_1   ECO trial     +0.9     0.0      -17.2    0         0        not kept    3d90ab0
elm_slice_clean_4   GDS           +15.0    0.0      +8.2     0         0        6,690 um2   3d90ab0
birzai_elm_ring_2   GDS           +4.2     0.0      -4.0     0         0        93,162 um2  3d90ab0
birzai_elm_ring_3   GDS           +4.4     0.0      +6.6     0         0        93,167 um2  f88c109
elm_slice_hold_1    GDS           +14.4    0.0      +8.2     0         0        not read    b4502a1
birzai_elm_hold_1   GDS           +4.2     0.0      +6.2     0         0        not read    b4502a1
elm_slice_hold_2    routed        not run  not run  not run  not read  0        not read    e3a6d95
elm_slice_hold_3    routing       not run  not run  not run  not read  not run  not read    c0d5977
elm_slice_hold_4    GDS           +14.6    0.0      +8.1     not read  0        not read    35367e7
birzai_elm_probe_3  routed        +14.5    0.0      +10.9    0         0        not read    35367e7
==================  ============  =======  =======  =======  ========  =======  ==========  =========

WNS is the worst setup slack in ps, positive where the period is met, and
TNS and hold are in ps. Overflow is the global placer's estimate of
overflowed routing tiles up to placement and the global router's count
of overflowed tiles after it. DRC is the detailed router's marker count,
for ``elm_slice_route_1`` after its second pass, while the route was
still running. The figures of ``birzai_elm_cts_1`` are from its fourth trial,
before timing repair, on the slice views from placement. Area is the
design area with the RAMs, and for the top with the slices. Each commit
is the one checked out at the run, marked + because the flow and
constraints, and in part the RTL, were not yet committed. The top's
figures up to ``birzai_elm_cts_1`` rest on the slice's timing views from
placement, and those of ``birzai_elm_grt_1`` on views from the slice's
global route, so they are estimates. ``elm_slice_route_2`` gives the
extracted timing of the final database, the router's markers after its
last pass, and the area at global route, which the route kept.
``birzai_elm_probe_1`` is a global route alone of the placed top, with 484
overflowed tiles at 5 congestion iterations a round and none at 40.
``elm_slice_route_3`` and ``birzai_elm_route_2`` give the extracted timing
of their final databases, on which the ECO kept the routed database, and
the area at global route. The slice's stage sums were refreshed by hand
after it (see its record). ``birzai_elm_probe_2`` runs the top's tree
stage and the shift stage with the func repair on the placed top of
``birzai_elm_route_2`` and its slice views, so its figures are estimates.
``elm_slice_route_4`` and ``birzai_elm_route_3`` are the first builds from
a clean checkout with ``make``, and their figures are the extracted timing
of their final databases. ``birzai_elm_cts_2`` runs the top's tree stage
and global route again on the placed top of ``birzai_elm_route_3``, and
its figures are those of the global route. ``elm_slice_route_5`` is built
from the shift stage of ``elm_slice_route_4`` with the flow of the commits
up to b05b52c, and its tree stage sum still holds the earlier tree script
(see its record); its figures are the flow's extracted timing of its final
database, which sign-off reads at +0.5 ps setup. ``birzai_elm_route_4`` is
built on that slice with the flow up to commit 12c5bfd and its ECO fixes,
and its final stage and GDS were run by hand (see its record); its
figures are those of its final database. ``birzai_elm_cts_3`` runs the top's tree stage on
the placed top of ``birzai_elm_route_5`` with the trial's offset of
13 ps. ``birzai_elm_route_6`` is built by ``make`` from synthesis on the
slice of ``elm_slice_clean_1`` with its views written again, and its
figures are those of its final database. ``elm_slice_clock_3`` routes the
slice's shift stage database of ``elm_slice_clean_1`` again with the
clock guide step, and its figures are the extracted timing of that route
before any ECO. ``birzai_elm_route_7`` is built by ``make`` from
synthesis on the same slice, and its figures are those of its final
database. ``elm_slice_clean_2`` and ``birzai_elm_clean_1`` are the two
levels of one ``make signoff`` from a clean checkout, and their figures
are those of their final databases. ``elm_slice_clock_4`` routes the
slice's tree stage database of ``elm_slice_clean_2`` again with the
constraints read before the first global route, and its figures are the
extracted timing of that route before any ECO. ``birzai_elm_pins_1``
builds the top by ``make`` from synthesis to global route with the lane,
completion and clock pins placed as planned, on the slice views of
``elm_slice_clean_2``. ``elm_slice_timing_1`` reads the final
timing of the release slice one corner a session, and ``repeat_1`` runs
the top's tree stage of the new flow on the release's placed top. ``birzai_elm_ir_2``
rebuilds the top's power grid stage on the release floorplan and runs
placement, clock tree and global route on it, and its figures are those
of the global route. ``birzai_elm_clock_1`` builds the top
from the tree stage of ``birzai_elm_clean_1`` with the trunk cells moved
clear of the M6 and M7 straps, and its figures are those of its final
database. ``elm_slice_clock_5`` routes the slice again
from the tree stage of ``elm_slice_clean_2``, with the tree cells kept
out of the band rows and the constraints read before and after the first
global route. Its ECO, final and GDS stages were run by hand, and its
figures are those of its final database. ``elm_slice_merge_1``,
``birzai_elm_merge_1`` and ``elm_slice_merge_2`` build the changes after
release 1.0 together by ``make`` from the release build's databases
(record ``merge_1``). The first gives the one-corner timing of its final
database, the second the func repair's figures on the final global
routes, and the third the same figures, since its detailed route had not
ended. ``birzai_elm_chain_1`` builds the merged top of ``birzai_elm_merge_1``
from its placed database by ``make`` with each delay chain kept whole,
through the ECO, and its figures are those of the ECO's kept database. ``birzai_elm_ring_1`` builds the top of commit 3d90ab0 by ``make`` on the
placed slice's views through the ECO, and its figures are those of the
routed database, read with a slice clock pin load that is not real.
``elm_slice_clean_4`` and ``birzai_elm_ring_2`` are the two levels of
``make signoff`` on 3d90ab0 (record ``signoff_6``), with the figures of
their final databases. ``birzai_elm_ring_3`` runs the ECO stage again on the routed database
of ``birzai_elm_ring_2``, its func pass at df41efd and its shift passes
at the commit given, and then the final stage and the GDS; its figures
are those of its final database, read one corner a session in func mode,
and sign-off read the same (SIGNOFF OPEN on ``levels`` alone). ``make``
at 88664d8 repeats its ECO database byte for byte. ``elm_slice_hold_1``
and ``birzai_elm_hold_1`` run the ECO stage that holds the clock trunks
through its repair routes on the routed databases of ``elm_slice_clean_4``
and ``birzai_elm_ring_2``, then the final stage; their figures are those
of the final databases, read one corner a session, and their DRC column
is the detailed router's; sign-off's routing check found seven markers
in the slice (SIGNOFF FAIL, record ``clock_hold_1``), none in the
slice's routed database, and the top passes the routing check alone and
was not signed off in full. ``elm_slice_hold_2`` is the slice of
the held stage with the router's patches, built by ``make`` from an empty
build folder; its detailed route ended clean after 19 passes in 5 h 52 min,
and its ECO stage was not finished in the session, so it has no figures
yet (record ``clock_hold_2``). ``elm_slice_hold_3`` is the slice of the
held stage whose wire boxes the router reads as routed, built by ``make``
from an empty build folder; its detailed route stood at 42 markers
after nine passes and 4 h 48 min, and could not end within the session, so it
has no figures (record ``clock_hold_3``).
``elm_slice_hold_4`` routes the same slice again from the global route
of ``elm_slice_hold_3``, with the same marker counts, and ended clean
after 19 passes and 6 h 58 min; its figures are those of its final
database after the ECO stage with the mend, and sign-off's routing, DRC
and electrical checks pass on it (record ``clock_hold_4``).
``birzai_elm_probe_3`` is the top on estimate slice views from the
placed slice, whose figures are the func repair's on the final global
routes and its detailed route's markers; it is the start of both ECO
stages, with and without the held-view mend; with the mend the func
pass's repair route ended clean in two passes, and the stage rejected
the repair for setup on the estimate views (record ``clock_hold_4``).
``elm_slice_clean_3`` is the slice of ``make signoff`` from a clean
checkout of bab7636, the 1.1 flow, whose top was stopped at placement
(record ``signoff_5``), and its figures are those of its final database. ``elm_slice_pad_1`` builds that slice again from its placed database
with the clock gates padded in the tree stage's band legalization, and
its figures are the func repair's on the final global routes and the
markers after the eighth pass of its detailed route, where it was
stopped. ``elm_slice_band_1`` builds it again without the band rule, and its
figures are the func repair's and its route's final marker count.

2 Records
=========

The following records explain the runs that decided something.

==========================  ================================================
Record                      Decision
==========================  ================================================
``elm_slice_place_1.rst``   scan lockup latches bounded, constant test nets
                            repaired with the case analysis lifted
``elm_slice_place_3.rst``   RAM row as planned, worst paths of the slice
``birzai_elm_place_1.rst``  scan tails beside their slice pins, ring pins
                            of the slice between the RAM row and the spine
``elm_slice_route_1.rst``   RAM clocks on flop leaves through buffers of
                            their own, global route adjustments of 0.10
``birzai_elm_cts_1.rst``    slice clock pins off the tree, fed by buffers
                            at the arrival less the slice's insertion
``elm_slice_route_2.rst``   slice routed clean on 8 threads, ECO repair
                            held back, patches kept through the ECO stage
``birzai_elm_probe_1.rst``  40 congestion iterations a round in the top
``birzai_elm_grt_1.rst``    output port registers kept apart, repair on the
                            first route, tree levels balanced
``birzai_elm_route_1.rst``  top routed clean on the final slice views,
                            ECO repair held back
``views_1.rst``             hand-off views of both levels, timing models
                            without derates, GDS step reads each cell once
``signoff_1.rst``           first full sign-off runs of both levels, the
                            misses that stand in signoff/pending
``elm_slice_route_3.rst``   slice closure round: assertions after reset,
                            RAM straps, ring tree balanced to the core
                            tree, hold repair in shift mode, ECO stopped
                            on a RAM pin without access
``birzai_elm_route_2.rst``  top closure round: leaves evened out, grid
                            with the slices, scan through the slices first,
                            ECO rejected for harming setup
``signoff_2.rst``           sign-off runs of the closure round, checks that
                            now pass and the misses left
``birzai_elm_ir_1.rst``     top M7 and M9 repeat with the slices, M8 at
                            10.8 um, feed points 21.6 um apart, own check
                            with the slice current spread
``elm_slice_clock_1.rst``   clock trunks leave M5-M6 in the global route,
                            no flow change found, the check still fails
``birzai_elm_probe_2.rst``  slice ring and core clock pins paired at the
                            top, func repair on the final global routes
``elm_slice_route_4.rst``   clean rebuild, func repair and a 25 ps setup
                            margin close the slice (SIGNOFF PASS)
``birzai_elm_route_3.rst``  top on the closed slice, drain path left,
                            paired clock pins, hold across the slice trees
``signoff_3.rst``           slice signed off, top open on setup and slew
``birzai_elm_cts_2.rst``    chain step per clock, slices on trunk taps,
                            late leaves moved, slow tree nets split, ring
                            pins 2 to 31 ps after core pins
``elm_slice_route_5.rst``   hold margin between the slice's trees for the
                            top's spread, ECO swaps slew drivers to SLVT
                            (SIGNOFF PASS at +0.5 ps)
``birzai_elm_route_4.rst``  drain read retimed, new trees, top meets setup
                            and hold, slew pins and one port register open
``elm_slice_clean_1.rst``   slice built by make from a clean checkout,
                            equal to route 5, SIGNOFF PASS
``elm_slice_drt_1.rst``     detailed route time, M2 load not seen by the
                            global router, lower M2 and M3 load tried
``birzai_elm_route_5.rst``  clock gates sized, slew repaired to 57.6 ps
                            before routing, ECO repair routed clean
``views_2.rst``             slice models moved to the derated layout, no
                            output load in the tables, early output arcs
``birzai_elm_cts_3.rst``    top leaves evened to the slices tried and not
                            taken, the flat port miss traced to the mean
``elm_slice_clock_2.rst``   clock trunks stray where M6 bands and straps
                            close gcell rows, guides moved onto the pair
                            from Tcl, windowed ECO route too slow for all
``birzai_elm_route_6.rst``  top on the derated slice models, taps through
                            the channels, ECO setup by flavour swaps, flat
                            timing met
``elm_slice_drt_2.rst``     detailed route gives the same DEF at 8 and 12
                            threads, thread count from ROUTE_THREADS
``elm_slice_clock_3.rst``   clock trunk guides moved onto M5-M6 before the
                            slice's detailed route, 62 nets still stray,
                            step not enabled
``birzai_elm_route_7.rst``  tree buffers moved to their clustered loads,
                            top clock slew met, check-views whole
``elm_slice_clock_4.rst``   first global route without clock nets, trunks
                            on M5-M6 in the guides, 76 nets still stray
                            (two thirds under the M6 bands), +15.6 ps
                            routed setup, flow unchanged
``signoff_4.rst``           both levels by make signoff from a clean
                            checkout, release 1.0, every own check but
                            clock layers passes
``views_3.rst``             top models' clock figures from the session,
                            slice model cells at 1.0 in the grade set-up,
                            SDCs resolved per corner and read outside the
                            checkout
``elm_slice_timing_1.rst``  final timing one corner a session, hold
                            repaired with the FF derates and a setup margin
``repeat_1.rst``            tree mirroring in a session of its own, global
                            route and placement repeat, detailed route
                            threads fixed
``birzai_elm_ir_2.rst``     flip-chip bump map as the feed, M8 and M9 at
                            2.0 um with pairs every 6.0 and 7.872 um,
                            1.26% and 1.34% under the bumps
``birzai_elm_clock_1.rst``  top trunk cells kept out of gcells that the
                            M6 and M7 straps leave short of tracks,
                            constraints before the first route; 64 nets
                            and 142.4 um off M6-M7 against 48 and 598.4 um
``elm_slice_clock_5.rst``   tree cells out of the M6 band rows, 70 nets
                            and 247.4 um still off the pair, SIGNOFF PASS
                            at +15.1 ps, own clock slew miss at SS, leaf
                            split and ECO clock pin repair in the flow
``merge_1.rst``             the changes after 1.0 built together: the leaf
                            split is needed with the constraints first,
                            and the slice's route with the band rule is
                            slow
``elm_slice_band_1.rst``    slice routed without the band rule in 1 h 2 min
                            against 2 h 42 min, but 624.4 um of trunk wire
                            off M5-M6 against 263.4 um; rule kept
``elm_slice_pad_1.rst``     clock gates padded in the band legalization:
                            the route converges more slowly (165 markers
                            after 8 passes against 42), not taken
``signoff_5.rst``           make signoff from a clean checkout of the 1.1
                            flow: slice in 4 h 37 min, two data slew pins
                            over 90 ps, clock slew met, 61 nets off M5-M6;
                            top stopped at placement
``signoff_6.rst``           make signoff of the ring output change: slice
                            as in signoff_5, SIGNOFF OPEN on the two
                            pending slew pins; top routed clean, SIGNOFF
                            FAIL on hold after an abandoned ECO repair;
                            top trial on the placed slice's views routed
                            clean in 47 min
``birzai_elm_ring_3.rst``   ECO repair routed by its cells, shift-mode hold
                            passes one corner a session to 12 ps, shift
                            input budgets counted from registers 7.2 ps
                            apart in the flow and at sign-off; top of
                            3d90ab0 SIGNOFF OPEN on levels alone, own
                            checks pass but clock layers
``clock_hold_1.rst``        ECO stage holds the clock trunks through its
                            repair routes: no clock net added off the pair
                            at either level (57 slice, 39 top); slice
                            SIGNOFF FAIL on seven spacing markers between
                            held trunks and signal nets; top not signed off
``clock_hold_2.rst``        held clock nets given to the router with their
                            patches, and a case that fails without them;
                            four of seven slice markers at patches the
                            router was not given; slice rebuilt to its
                            routed database, not signed off
``clock_hold_3.rst``        held wire boxes of shape type NONE read by the
                            router half a width longer at each end, the
                            cause of the spacing markers between held
                            trunks and signal nets at both levels; boxes
                            now COREWIRE, and a case that fails without;
                            sign-off misses of 3819d07's make signoff
``clock_hold_4.rst``        the slice's detailed route again, longer
                            than a session here; a top on estimate slice
                            views for both ECO stages; a stopped ECO
                            stage taken as done by the next make
``birzai_elm_chain_1.rst``  delay chains kept whole by the strap step, 28
                            top nets and 144.4 um off M6-M7, three centre
                            channel trunks on M5; tap lanes tried and not
                            taken; ECO hold repair route abandoned
``birzai_elm_pins_1.rst``   lane and completion pins on M4 and M6 in lane
                            order over the spine, clock pin at the middle
                            of the south edge, floorplan check on layers,
                            spread and order
==========================  ================================================

3 Pictures
==========

``elm_slice_place.png`` and ``birzai_elm_place.png`` show the last placed
run of each level. ``elm_slice_route.png`` and ``birzai_elm_route.png``
show the wires of the final database of each level. They are made by
``make pictures``.
