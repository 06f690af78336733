<!-- ========================================================================
     README.md : what Birzai-ELM is and where it stands
     ======================================================================== -->

# Birzai-ELM

Birzai-ELM is the extent list manager of a CXL 3 fabric-attached memory
device. It checks every host read and write against the dynamic-capacity
extents that the fabric manager has given to the host's source port ID, on
eight request lanes at one lookup per lane and cycle, and holds the
completion of every release until all older grants have been retired by the
memory controller. It is written in SystemVerilog and implemented on ASAP7
at 943 ps (1.06 GHz) with the project's own Yosys and OpenROAD Tcl flow.
The top level `birzai_elm` holds lanes, crossbars, drain unit, update
dispatcher and register-ring head, and places eight copies of the hardened
slice `elm_slice`, each with a fanout-8 B-tree of up to 512 extents in flops
and three SRAM macros.

![Routed top level](runs/birzai_elm_route.png)

The picture shows the routed top level of commit 3d90ab0, the present
RTL (run `birzai_elm_ring_3`): eight slices in two rows of four, the south row R0
and the north row R180, with the spine logic between them.
`runs/elm_slice_route.png` shows one routed slice (runs `elm_slice_clean_1`
and `elm_slice_clean_2`, whose DEF is the same) with its RAM row along the
edge away from the spine, and `runs/*_place.png` the placed levels.

## Status

Birzai-ELM is **not signed off**. The design counts as signed off only
when one `make signoff` run gives SIGNOFF PASS at every level and every
own check passes. On the release build the sign-off command gives SIGNOFF
PASS at both levels (29 and 30 checks), but the own clock layer check
fails at both (74 slice and 48 top clock nets off their layer pair), so
`make signoff` ends with `make signoff: FAIL`. That miss stands in
`signoff/pending`. Release 1.0 is commit 7c054f6, built by one
`make signoff` from a clean checkout, and its notes are in
`doc/release.rst`.

`make signoff ROUTE_THREADS=14` was run from a clean checkout of
7c054f6 (record `signoff_4`). The slice came out with the same DEF,
SPEF and views as `elm_slice_clean_1` in 2 h 4 min, and its sign-off gave
SIGNOFF PASS (setup +0.5 ps, hold +8.4 ps), with and without `--release`.
The top took 3 h 44 min and its sign-off gave SIGNOFF PASS (30 checks,
setup +3.6 ps, hold +6.2 ps), with and without `--release`. Its ECO
found nothing to repair. The top is a new layout of the same netlist as
`birzai_elm_route_7`, because its tree stage's detailed placement
mirrored 18,011 cells against 18,009 (cause in record `repeat_1`). The
own checks of `make signoff` had reached flat timing when the session
ended, so `make own-checks` was run again in full on the same build. All
of them pass except clock layers.

Release 1.1 is under way. The flow, constraints, views and testbench
changed after release 1.0 as listed below, each change judged on a trial
from the release build's saved databases. `make signoff
SIGNOFF_FLAGS=--release` was then run from a clean checkout of bab7636
(record `signoff_5`), but the run does not fit a working session: the
slice alone took 4 h 37 min, 2 h 42 min of it in detailed routing and
1 h 40 min in its ECO's repair route, and the top's build was stopped at
placement. The 1.1 slice (`elm_slice_clean_3`) does not sign off: two
data pins read 91.9 and 90.2 ps against the 90 ps slew limit at SS
(SIGNOFF FAIL), at setup
+15.0 ps and hold +8.2 ps. Its own checks pass but for clock layers: the
worst clock pin is 57.4 ps at SS, so the `clock_slew` row is gone, and
61 clock nets with 263.4 um of wire leave M5-M6 (556.2 um in 1.0). The
figures in the table below are those of the release build unless a row
names another run.

The last finished layout of both levels is that of the present RTL,
commit 3d90ab0, built with the ECO stage before the held one. Its slice
(`elm_slice_clean_4`, record `signoff_6`) equals `elm_slice_clean_3` in
every figure read and gave SIGNOFF OPEN, failing only on two slew pins
that were pending then; against the present `signoff/pending`, which no
longer lists them, it fails. Its top (`birzai_elm_ring_3`) is the routed top of `make
signoff` on 3d90ab0 with the ECO stage of commit f88c109 run on it, which
repairs func hold to 8 ps and shift hold to 12 ps, one corner a session.
The top gives SIGNOFF OPEN (setup +4.4 ps, hold +6.6 ps): every check
passes but `levels`, which stays open while the slice does. Its own
checks pass but for clock layers (62 top nets and 61 slice nets off
their layer pairs). `make` at commit 88664d8, run again from the routed
top in a copy of the build, gives the same ECO database byte for byte.
The layout is not the output of one `make signoff` from a clean checkout,
which needs about 9 hours.

The ECO stage holds every clock net above the leaves that a repair
leaves alone through its repair routes (`flow/clock_hold.tcl`): the
router is given a copy of the net's wire, patches included, as special
wires that it reads as routed, and the net comes back with its own wire.
The slice has been built with the present stage (`elm_slice_hold_4`);
the top has not, so `make` at this commit builds a top that has not been
seen, and the design is not signed off. The builds with the held stage
before its mend failed sign-off:
the slice of `make signoff` at 3819d07 from a clean checkout, run outside
this machine, on five data pins over the 90 ps slew limit at SS (worst
91.96 ps) and three M4 corner spacing markers, and its top on two M3
corner spacing markers and three M3 DRC markers; the slice
`elm_slice_hold_1` fails on seven routing and three DRC markers. Every
spacing marker pairs a held clock trunk with a signal net. The router
read each held wire box half its width longer at each end than it is,
so it let true corner relations at a held wire's end pass and rerouted
signal nets round false ones; `tests/cases/clock_hold_view.tcl` fails on
the stage of those builds and passes on the present one (record
`clock_hold_3`). `signoff/pending` lists each miss with its figure and
cause. The slice built with the mend (`elm_slice_hold_4`, record
`clock_hold_4`) gives SIGNOFF PASS (29 checks): no routing or M3.S.6
marker and no data pin over the slew limit. The own checks were not run
on it. Its detailed route
took 6 h 58 min of a working session on the present machine, so the top
on its views has not been built. On a top built with the mend
on estimate slice views, the ECO stage's repair route around 871 held
clock nets ended clean in two passes, with no corner spacing marker in
the first; the stage before the mend was not run on that top, and the
probe was not signed off (record `clock_hold_4`).

* The top's lane and completion pins lie half on M4 and half on M6 in
  lane order over the spine, and `core_clk` at the middle of the south
  edge (`birzai_elm_pins_1`).
* The top's M8 and M9 straps are 2.0 um wide and denser, so that a
  flip-chip bump map with each rail's bumps 50 um apart feeds the block
  within its 1.5% share of IR drop (`birzai_elm_ir_2`).
* The top's tree keeps its trunk cells out of gcells that the M6 and M7
  straps leave short of tracks (`birzai_elm_clock_1`), and the slice's tree
  keeps its buffers and clock gates out of the M6 band rows and its leaves
  within 40 um (`elm_slice_clock_5`). Both levels read the constraints
  before the first global route, and again on its wires.
* The top's tree lays out each delay chain whole, in one row or one
  column, so its short nets stay within their pins' reach
  (`birzai_elm_chain_1`). This change came after bab7636, the commit of
  the clean build of record `signoff_5`.
* The flow reads its final timing one corner a session, as sign-off does,
  and repairs hold with the FF derates (`elm_slice_timing_1`). The tree
  stage's mirroring runs in a session of its own, so the stage repeats, and
  detailed routing takes a fixed 14 threads (`repeat_1`).
* The top's timing models carry the slices' own insertion, the slice
  models' arcs are derated once at the top, and the hand-off SDCs are
  self-contained (`views_3`).
* `make bench` had run no test since the proof fragment was added to the
  Makefile, and is mended. A new bench check holds each update's slice
  closure to the closed time that the interface specification states.

Built together in scratch checkouts (record `merge_1`), the top reaches
+9.3 ps setup and +11.9 ps hold on its final global routes, and the slice
+25.0 ps and +12.0 ps, against +14.0 / +11.9 ps and -13.4 / +12.0 ps in
the release build. The slice's detailed route with the band rule took
2 h 42 min in the clean build of record `signoff_5`, and a slice built
without the band rule and the leaf split reads up to 185.6 ps at
register clock pins.

The figures below come from the clean build of 7c054f6 (`elm_slice_clean_2`,
`birzai_elm_clean_1`) unless a row names another run. The bench, coverage
and mutation rows come from `elm_slice_clean_1` and `birzai_elm_route_7`
(commit 8b1f971, SIGNOFF PASS, setup +3.8 ps, hold +7.3 ps), built by
`make` from synthesis on the same slice and the same top netlist, and the
setup and hold rows give both top builds. The runs are listed in
`runs/README.rst`.

**RTL freeze.** The RTL was frozen at commit 67fe7ad. Three changes came
after it. Commit 0421834 holds every assertion until a reset has been
seen, outside synthesis. Commit 5cf15fc retimes the drain unit's counter
read by one cycle, with a patch for the results stored at the edge in
between, because the top missed setup by 13.1 ps on that read
(`birzai_elm_route_3`). Its cycle behaviour is unchanged and every bench
run passes. Commit 3d90ab0 clears `ring_out_data` in ring reset, because
a ring reset could leave a response flit on the bus while `ring_out_valid`
was 0, where the interface requires 0. The bench run `reset_ring_phase`
and a check of the bus at every ring edge cover it, and both fail on the
RTL before. The change adds 171 cells to the top's synthesis (19,945
against 19,774, both read against the placed slice's views) and leaves the
slice's netlist as it was. The top is laid out with it in
`birzai_elm_ring_3`; the other top layout figures below are of the RTL
before it. The outlines are fixed sizes in the floorplan scripts (slice
113.94 x 95.31 um, top 503.77 x 287.82 um).

The following table gives the targets against the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookups per cycle, eight lanes on eight slices | at least 8 | 8.000 | bench `workload`, `elm_slice_clean_1`, `birzai_elm_route_7` |
| Largest uncontended lookup latency | at most 13 cycles | 10 | every bench run |
| Grants on released extents | 0 | 0 | every bench run |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | slice 28 / 17, top 29 / 18 | CI run on commit d4079bc |
| Line and branch coverage | 90% | slice 98.2% / 96.8%, top 98.9% / 97.9% | `elm_slice_clean_1`, `birzai_elm_route_7` |
| Slice cells, synthesis | about 21,000 (locked 42,000) | 16,896 | slice `elm_slice_clean_1` |
| Top's own cells, synthesis | about 16,000 (locked 32,000) | 19,774; 19,945 with the ring output reset | top `birzai_elm_route_7`; synthesis of commit 3d90ab0 against the placed slice's views |
| Cells as placed, eight slices and the top | about 184,000 | 208,719 (231,323 with tap and tie cells and RAMs) | `elm_slice_clean_2`, `birzai_elm_clean_1` |
| Slice closed time per update | interface section 3.5, at most 2,048 | largest add 32, borrowing add 1,231, release 1,222, last release 19, error 16 cycles; each of 4,366 judged updates exactly at its bound | bench check `update_closed_time`, the twelve runs of the bench list |
| Slice setup / hold, every mode and corner | 0 | +0.5 ps / +8.4 ps; 1.1 flow +15.0 ps / +8.2 ps | slice `elm_slice_clean_2` (commit 7c054f6) and `elm_slice_clean_1` (commit 5d29ba4); `elm_slice_clean_3` (commit bab7636) |
| Top setup / hold, every mode and corner | 0 | +3.6 ps / +6.2 ps (+3.8 ps / +7.3 ps); present RTL +4.4 ps / +6.6 ps | top `birzai_elm_clean_1` (commit 7c054f6; `birzai_elm_route_7`, commit 8b1f971); `birzai_elm_ring_3` (commit 3d90ab0, ECO stage of f88c109) |
| Slice insertion, skew at SS | 350 ps, 80 ps | 246.6 ps, 27.3 ps (core_clk); 1.1 flow 247.9 ps, 31.9 ps | own checks on `elm_slice_clean_2`; `elm_slice_clean_3` |
| Top insertion, skew from the top root | 600 ps, 100 ps | 525.3 ps, 68.1 ps (core_clk), 537.3 ps, 41.9 ps (ring_clk); present RTL 570.7 ps, 93.9 ps and 594.8 ps, 72.6 ps | own checks on `birzai_elm_clean_1`; `birzai_elm_ring_3` |
| Clock slew at every tree pin | 60 ps | slice 52.2 ps, top 50.3 ps (at SS); 1.1 slice 57.4 ps; present RTL top 52.3 ps | own checks on `elm_slice_clean_2`, `birzai_elm_clean_1`; `elm_slice_clean_3`; `birzai_elm_ring_3` |
| Data slew at every pin | 90 ps | met at both levels; 1.1 slice 91.9 ps and 90.2 ps at two pins (missed) | sign-off of `elm_slice_clean_2`, `birzai_elm_clean_1`; `elm_slice_clean_3` |
| SLVT share | at most 35% | 2.0% slice, 2.4% top; 1.1 slice 1.9%; present RTL top 2.6% | own checks on `elm_slice_clean_2`, `birzai_elm_clean_1`; `elm_slice_clean_3`; `birzai_elm_ring_3` |
| Static IR drop | 0.5% slice, 1.5% top | 0.392% slice, 1.204% top at the release's feed points 21.6 um apart; 1.337% top under a 50 um bump map on the widened M8/M9 mesh, on the release layout with only its grid rebuilt; present RTL top, routed on that mesh, 1.338% | `elm_slice_clean_2`, `birzai_elm_clean_1`; `birzai_elm_ir_2`; `birzai_elm_ring_3` |
| Power at the workload, TT | none set | slice 28.2 mW, top 244.9 mW; present RTL top 244.5 mW | `elm_slice_clean_2`, `birzai_elm_clean_1`; `birzai_elm_ring_3` |
| DRC, LVS, routing, antennas | clean | clean at both levels (DRC beyond the stock cells' markers); with the held ECO stage before the mend, missed: slice 3 M4 corner spacing markers, top 2 M3 corner spacing and 3 M3 DRC markers (3819d07), slice 7 routing and 3 DRC markers (`elm_slice_hold_1`); with the mend, the slice's routing and DRC checks pass (`elm_slice_hold_4`) | `elm_slice_clean_2`, `birzai_elm_clean_1`; sign-off's DRC, LVS and routing checks pass on `elm_slice_clean_4` and `birzai_elm_ring_3`, whose ECO routes were not checked for antennas; `make signoff` at 3819d07 run outside this machine (`clock_hold_3`), `clock_hold_1`, `clock_hold_4` |

Every timing figure that crosses a RAM rests on its typical-only view with
a 10% derate, so it is an estimate.

## Open items

The following items are open, each with its reason. The sign-off misses
are in `signoff/pending`.

| Item | State |
|---|---|
| Top setup | closed: the rebuilt top missed by 0.5 ps after routing, and the ECO swapped 38 cells of the worst paths and one slew driver to SLVT, which keeps every footprint and the routed wires (+4.5 ps in the flow, `birzai_elm_route_7`); the resizer's repair had needed a pin swap whose detailed route stood at 283 markers (`birzai_elm_route_6`) |
| Top slew | closed: the func repair on the final global routes repairs data slew to 57.6 ps (it counts misses against 72 ps), because detailed routing made 18 data nets up to 1.51 times slower than their global routes (`birzai_elm_route_5`) |
| Port register skew | closed since `birzai_elm_route_5`, where the response clock gate became an ICGx5 |
| Flat timing across both levels | closed: flat timing passes in both modes at every corner (func setup +1.2 ps at SS, hold +6.2 ps at FF, shift hold +23.8, +6.2 and +15.7 ps at SS, FF and TT, `birzai_elm_clean_1`); the tree places the slices by their latest register at SS (216.9 ps) from the derated models, and the flat port budget counts from about the top's own mean, where before it counted 24.7 ps later and func setup missed by 21.8 ps (`birzai_elm_cts_3`, `birzai_elm_route_6`) |
| Top clock tree | closed: core_clk 525.3 ps and 68.1 ps, ring_clk 537.3 ps and 41.9 ps (targets 600 ps and 100 ps), worst tree pin 50.3 ps at SS (`birzai_elm_clean_1`); a tree buffer that drove twelve stacked split copies 37 um away at up to 63.7 ps (`birzai_elm_route_6`) is now moved to its loads (`birzai_elm_route_7`) |
| ECO repair | at the top the ECO repairs setup first by flavour swaps, which need no detailed route; the resizer's repair stood at 283 markers after a pin without an access point (`birzai_elm_route_6`), and flavour swaps alone closed `birzai_elm_route_7`; on the release slice its repair stopped in the resizer (RSZ-0074), because the two-corner session read a false -3.1 ps; the ECO now splits a leaf whose clock pins are over their slew limit and retries a route stopped by DRT-1231 with the named nets' wires destroyed, which passed the first DRT-1231 on a copy of `elm_slice_clock_4` but was stopped before its route ended (`elm_slice_clock_5`); on the merged top with the delay chains kept whole, the ECO's hold repair (24 nets) stopped on DRT-1231, its retry ended with 259 markers, and the stage kept the database before the repair at -5.4 ps hold (`birzai_elm_chain_1`); on the 1.1 slice the repair buffered one slew net and its route passed over the whole slice in 9 passes and 1 h 40 min, mostly on one thread, and two data pins stayed over 90 ps (`signoff_5`); a repair that changes cells is now routed even when the resizer has left no wired net to list, the func pass repairs hold to 8 ps, and shift-mode passes, one corner a session, repair shift hold to 12 ps wherever it reads under 3 ps; on the top of 3d90ab0 the func pass swapped 80 cells to SLVT and inserted 67 hold buffers (repair route 4 passes, 40 min) and the shift pass at SS 7 (4 passes, about 30 min) (`birzai_elm_ring_3`) |
| Slice data slew | closed on the slice built with the mended ECO stage: sign-off finds no data pin over 90 ps at SS (`elm_slice_hold_4`, record `clock_hold_4`), where the slice of `make signoff` at 3819d07 had five, worst place10501/A 91.96 ps (`clock_hold_3`); with the mend the ECO repair route started from 41 markers against 202, and the repair left no slew or capacitance miss against 5; the layout of record `elm_slice_clean_4` has two pins at 91.9 ps and 90.2 ps (`signoff_6`) |
| Run time of `make signoff` | more than a working session: the slice's detailed route took 2 h 42 min in `signoff_5` and 3 h 7 min in `signoff_6`, 5 h 52 min on the machine of `clock_hold_2`, 16 to 45 min a pass and on one thread from the sixth pass on, and on the present machine 4 h 48 min for its first nine passes, up to 57 min a pass (`clock_hold_3`), and 6 h 58 min for all 19 when run again (`clock_hold_4`), round a few markers beside the row clock gates that the band rule keeps just outside the M6 bands; without the band rule the slice routed in 1 h 2 min, but left 624.4 um of clock wire off M5-M6 against 263.4 um, so the rule stays (`elm_slice_band_1`); the held ECO stage's repair routes end in minutes (`clock_hold_1`) |
| Clock layers | open: with the held ECO stage, 57 slice clock nets above the leaves leave M5-M6 and 39 top nets with 78.7 um leave M6-M7, as the detailed route left them (`elm_slice_hold_1`, `birzai_elm_hold_1`; the layout of record, built with the stage before, has 61 and 62); the global route's guides already drop trunks to the layer below, in short jogs from a pin to the first via up, in the slice as M4 wire on the row clock gates' own tree nets beside the M6 bands (`signoff_5`), and at the top as delay-chain nets on M3 and trunks dropped where the M6 or M7 straps leave a pin's gcell short of tracks (`birzai_elm_clock_1`, `birzai_elm_chain_1`); row `clock_layers` of `signoff/pending` |
| Timing views | closed on the release build: both levels' models within 1.0 ps of their own timing at SS, TT and FF, the top's models with the slices' own insertion in their clock figures, slice model arcs derated once at the top, and self-contained SDCs per level, mode and corner and a flat-run SDC read back outside the checkout (`views_3`); the top's layout of 1.0 was built while its flow derated the slice arcs twice |
| Integration notes | the clock arrival table was measured on sign-off's files of the release build `birzai_elm_clean_1` by `scripts/clock_arrivals.tcl`; the pin tables, bump map and views sections describe the flow after 1.0, whose abstract and views are not yet built |
| Ring output data in ring reset | closed as far as the slice's open rows allow: the RTL clears `ring_out_data` in ring reset since commit 3d90ab0, and the bench checks it at every ring edge and in a ring reset of minimum length at each ring cycle of four accesses (`reset_ring_phase`); laid out, the top gives SIGNOFF OPEN on `levels` alone and the slice SIGNOFF OPEN on the two slew pins then pending (`birzai_elm_ring_3`, `elm_slice_clean_4`); the own checks pass but for clock layers |
| Top's own cells | 19,945 at synthesis with the ring output reset (19,937 as sign-off counts them), against the plan's 16,000 (locked limit 32,000); the drain unit's counter file is most of it |
| Mutant survivors | slice 2, 6, 97, 101, 104 and top 7, 92, 96 survive, and no test within the interface shows any of them at the ports; `make prove-mutants` proves seven of them equivalent at the scope of their argument (slice 2, 6, 97, 101, 104, top 7, 96), the three of the ring access crossing for a `core_clk` of the interface's 943 ps and up to 1.33 ns, and top 92 (an argument over the whole tree) is not proved; top 25, which keeps a slice closed 180 cycles longer, is caught by the bench's closure check, alone and in the whole mutation check of the CI run on commit d4079bc (top 29 of 30), where the check also proved control mutant 109 equivalent (notes on surviving mutants); CI on 3d90ab0, after the ring output change, gave the same survivors and counts (slice 28 / 17, top 29 / 18), and the nine proof runs that read the ring head (slice 6, 7, 97 and top 96) end as required |
| `make signoff` from a clean checkout | run on 7c054f6 with `ROUTE_THREADS=14` (`signoff_4`): the slice in 2 h 4 min with the same DEF, SPEF and views as `elm_slice_clean_1`, the top in 3 h 44 min, SIGNOFF PASS at both levels with and without `--release`; the own checks, run again in full on that build after the session that ran `make signoff` ended, all pass except clock layers, so the run as a whole fails; run on bab7636 with `SIGNOFF_FLAGS=--release` (`signoff_5`): the slice took 4 h 37 min (detailed route 2 h 42 min in 19 passes, ECO repair route 1 h 40 min for one buffered net) and failed its sign-off on two data slew pins and on five bench figures then missing from `runs/signoff.csv`, since recorded; the top was stopped at placement, because the whole run needs about 8 hours as it stands |
| Release 1.0 | commit 7c054f6, not signed off: SIGNOFF PASS at both levels on its clean build, and the own clock layer check fails at both (`doc/release.rst`) |
| Top pins | closed at global route: 300 lane pins a layer on M4 and M6 over 85.06 um, completions likewise, lanes in order, `core_clk` at 251.868 um, and the floorplan check holds layer, spread and order; global route +7.0 ps setup and +7.0 ps hold without overflow (`birzai_elm_pins_1`); routed with the present RTL in `birzai_elm_ring_3` |
| Power feed | a bump map of 54 VDD and 50 VSS bumps, each rail on a 50 um lattice with 16 um pads, is the feed; on the release layout with the new M8/M9 grid, sign-off's IR check reads 1.260% VDD and 1.337% VSS against the top's 1.5% (5.93% and 4.17% on the old grid) (`birzai_elm_ir_2`); the top of the present RTL, routed on the new grid, reads 1.261% and 1.338% (`birzai_elm_ring_3`) |
| Flow and sign-off agreement | the final reading one corner a session equals sign-off's at both levels (slice +0.5 ps setup, top +3.6 ps on the release build, `elm_slice_timing_1`; top +4.4 ps and +6.6 ps on `birzai_elm_ring_3`); open in shift mode: the shift SDC counts the input budgets from the register nearest the mean clock arrival, and a flow session chose one 7.2 ps later at SS than sign-off did, so the shift passes repair to 12 ps; the repair stages before the ECO still load both corners |
| Repeatable builds | the layout of record is not what `make` builds at the present commit: the ECO stage changed after it, so `make` runs both levels' ECO stages again, and the slice's views then change (by up to about 0.7 ps with the stage of `clock_hold_1`), so the top is built again from synthesis; the tree stage repeats byte for byte with its mirroring in a session of its own, and global route and placement repeat (`repeat_1`); the slice's detailed route gave the same marker counts in three builds from an empty build folder, for all 19 passes in `signoff_5`, `signoff_6` and `clock_hold_2`; two builds of one commit have not been compared to the final DEF |
| Stopped ECO stage | open: the ECO stage's first session writes the stage's target, `5_3_eco.odb`, as a copy of the routed database, and three repair sessions follow; when one of them stops (a crash, the kernel's memory limit or the end of a session), the target stays newer than the stage's sum, so the next `make` takes the stage as done and builds the final stage on an unrepaired database; seen in `birzai_elm_probe_3`, where the target was removed by hand (record `clock_hold_4`); until it is mended, remove `5_3_eco.odb` after a stopped ECO stage |
| Message model run time | 243 s to 256 s against the 300 s bound, on 4 threads |
| CI time | about 13 minutes on a fresh clone of 802ce6d (passed, 6 of 6) on an otherwise idle machine, and 24 minutes on 3d90ab0 (passed, 6 of 6) while a slice's detailed route used 14 threads; 18 minutes on 88664d8 (passed, 6 of 6) beside a top ECO stage on 8 threads; 20 minutes on aacc097 (passed, 6 of 6) beside two sign-off routing checks; 25 minutes on b6a40b3 (passed, 7 of 7, with the held-patch case) beside the slice's detailed route; 27 minutes on c0d5977 (passed, 8 of 8, with both held-net cases) beside the slice's placement, tree and global route stages, and 27 minutes on 1430ec5 (passed, 8 of 8) beside its detailed route |
| Repeats | the eight slice instances of the top RTL are written out by hand, the reset guard of the assertions is repeated in each of six modules, the shift-mode hold step and the func repair rounds repeat the global route stage's session set-up, the shift stage's walk from a clock pin to its port repeats the scan step's (whose depth is bounded for the placed design), the clock arrival script opens its session and fails as the checks do, each proof miter of `tests/formal` instantiates its units twice, with the record path wrapper wiring them as the slice does, the tree stage's leaf split and the ECO's split of a leaf over its slew limit divide the loads in two by the same rounds, the views check reads each level's netlist and parasitics and fails as the other checks do, and the ECO stage's wire listing of a held clock net and the clock layer check's length sum walk a wire's shapes with the same loop, so `duplicates` lists them |

The project's own checks (`make own-checks`, each seen to fail on a bad
input in `tests/cases/`) were run on sign-off's files of both levels of
the present RTL (`elm_slice_clean_4`, `birzai_elm_ring_3`), as on those
of the clean build of release 1.0 (`elm_slice_clean_2`,
`birzai_elm_clean_1`, record `signoff_4`).
The grade set-up, SLVT share, clock tree, clock slew, flat timing in both
modes at every corner, scan shift (two chains of 1,716 flops in the slice,
eight of 3,990 and 3,991 at the top), four-state and spread-current IR
checks pass on both. The clock layer check fails at both levels (61 and
62 nets on the present RTL, 74 and 48 on the release), and that miss is
the row in `signoff/pending`.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice's
flow through global placement with its constraint checks, `signoff run
--early` on both levels, the floorplan check `scripts/check_floorplan.tcl`
and the ECO stage's held-net cases `tests/cases/clock_hold_patch.tcl` and
`tests/cases/clock_hold_view.tcl`.

| Command | Result |
|---|---|
| `make ci` | the CI checks above |
| `make bench` | the twelve runs of the bench list and `drain_eight` on the RTL (Verilator) |
| `make model` | the two protocol models (needs the Debian package `rumur`; outside CI) |
| `make prove-mutants` | equivalence proofs of surviving mutants with SymbiYosys, each also seen to fail on a caught mutant or a forbidden assumption (outside CI; 20 runs, 40 min) |
| `make place` | both levels through detailed placement |
| `make gds` | both levels to GDS, the slice's views between them |
| `make views` | hand-off views of both levels from their final databases |
| `make check-views` | views read back outside the checkout, and both levels' timing models against their own timing |
| `make own-checks` | the project's own sign-off scripts, after both sign-off runs |
| `make signoff` | both levels to GDS, `signoff run` on each (the slice's beside the top's build), and the own checks; `SIGNOFF_FLAGS=--release` applies the release bars. Detailed routing takes 14 threads, fixed so that two builds of one commit give the same DEF (record `repeat_1`) |

The project needs the installed `signoff` command, which is its sign-off,
and Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `make prove-mutants`
also needs SymbiYosys with the Yices and Z3 solvers. Build results go to
`build/`.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | the specification: units, pipeline, memories, floorplan, clocking, power, timing set-up, sizes |
| `doc/interface.rst` | ports, words, registers and ordering rules |
| `doc/integration.rst` | integration notes |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/models.rst` | the protocol models and what they found |
| `doc/mutants.rst` | surviving mutants, why no port shows them, and their equivalence proofs |
| `doc/release.rst` | release 1.0: contents, verdicts and open items |
| `runs/README.rst` | the table of flow runs and their records |
