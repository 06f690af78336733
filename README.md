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

The picture shows the routed top level (run `birzai_elm_route_5`): eight
slices in two rows of four, the south row R0 and the north row R180, with
the spine logic between them. `runs/elm_slice_route.png` shows one routed
slice (run `elm_slice_route_5`) with its RAM row along the edge away from
the spine, and `runs/*_place.png` the placed levels.

## Status

The slice `elm_slice` is **signed off** (SIGNOFF PASS, 28 checks, record
`elm_slice_route_5`). It was built again by `make` alone from a clean
checkout of commit 5d29ba4 (record `elm_slice_clean_1`), which gave the
same database and views byte for byte and SIGNOFF PASS again. Its setup
margin at sign-off is +0.5 ps.

The top `birzai_elm` is **signed off** as well (SIGNOFF PASS, 29 checks,
record `birzai_elm_route_5`). It was rebuilt by `make` from synthesis on that slice
(record `birzai_elm_route_5`), with its clock gates sized up, long tap
repeaters widened and data slew repaired to 57.6 ps before detailed
routing. Its ECO repaired a 10.5 ps setup miss on the routed database and
routed the repair clean. `signoff run` gave SIGNOFF FAIL with 28 checks
passed and one failed: setup (+3.0 ps), hold (+6.3 ps), slew and the
port registers' skew (20.3 ps against 47.15 ps) now pass, so the two
pending rows of the top had nothing under them. A second run with those
rows removed gave SIGNOFF PASS with 29 checks passed. The project's own
checks still fail on the clock layers at both levels and, at the top, on
three clock tree pins over 60 ps and on flat func setup at SS (-21.8 ps),
so the closure is not complete and release 1.0 is not made. Every miss
stands in `signoff/pending`. The runs are listed in `runs/README.rst`.

**RTL freeze.** The RTL was frozen at commit 67fe7ad. Two changes came
after it. Commit 0421834 holds every assertion until a reset has been
seen, outside synthesis. Commit 5cf15fc retimes the drain unit's counter
read by one cycle, with a patch for the results stored at the edge in
between, because the top missed setup by 13.1 ps on that read
(`birzai_elm_route_3`). Its cycle behaviour is unchanged and every bench
run passes. The outlines are fixed sizes in the floorplan scripts (slice
113.94 x 95.31 um, top 503.77 x 287.82 um).

The following table gives the targets against the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookups per cycle, eight lanes on eight slices | at least 8 | 8.000 | bench `workload`, `elm_slice_clean_1`, `birzai_elm_route_5` |
| Largest uncontended lookup latency | at most 13 cycles | 10 | every bench run |
| Grants on released extents | 0 | 0 | every bench run |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | slice 28 / 17, top 28 / 18 | `elm_slice_clean_1`, `birzai_elm_route_5` |
| Line and branch coverage | 90% | slice 98.2% / 96.8%, top 98.9% / 97.9% | `elm_slice_clean_1`, `birzai_elm_route_5` |
| Slice cells, synthesis | about 21,000 (locked 42,000) | 16,896 | slice `elm_slice_clean_1` |
| Top's own cells, synthesis | about 16,000 (locked 32,000) | 19,766 | top `birzai_elm_route_5` |
| Slice setup / hold, every mode and corner | 0 | +0.5 ps / +8.4 ps | slice `elm_slice_clean_1` (commit 5d29ba4) |
| Top setup / hold, every mode and corner | 0 | +3.0 ps / +6.3 ps | top `birzai_elm_route_5` (commit 5d29ba4) |
| Slice insertion, skew at SS | 350 ps, 80 ps | 246.6 ps, 27.3 ps (core_clk) | own checks on `elm_slice_clean_1` |
| Top insertion, skew from the top root | 600 ps, 100 ps | 530.7 ps, 95.4 ps (core_clk), 515.3 ps, 44.9 ps (ring_clk) | own checks on `birzai_elm_route_5` |
| Clock slew at every tree pin | 60 ps | slice 52.2 ps, top 3 pins over at SS (88.8 ps at `clkbuf_tap_14_6/A`) | own checks on `elm_slice_clean_1`, `birzai_elm_route_5` |
| SLVT share | at most 35% | 2.0% slice, 2.8% top | own checks on `elm_slice_clean_1`, `birzai_elm_route_5` |
| Static IR drop | 0.5% slice, 1.5% top | 0.392% slice, 1.248% top at its feed points | `elm_slice_clean_1`, `birzai_elm_route_5` |
| Power at the workload, TT | none set | slice 28.2 mW, top 244.5 mW | `elm_slice_clean_1`, `birzai_elm_route_5` |
| DRC, LVS, routing, antennas | clean | clean at both levels (DRC beyond the stock cells' markers) | `elm_slice_clean_1`, `birzai_elm_route_5` |

Every timing figure that crosses a RAM rests on its typical-only view with
a 10% derate, so it is an estimate.

## Open items

The following items are open, each with its reason. The sign-off misses
are in `signoff/pending`.

| Item | State |
|---|---|
| Top setup | closed: the routed top missed by 10.5 ps on a drain path (`u_drain.counter_clean[30]_reg` to `head_ready_reg`), and the ECO repaired it on the routed database by 19 resizes and routed the repair clean; sign-off reads +3.0 ps (`birzai_elm_route_5`) |
| Top slew | closed: the func repair on the final global routes repairs data slew to 57.6 ps (it counts misses against 72 ps), because detailed routing made 18 data nets up to 1.51 times slower than their global routes; sign-off finds no pin over the limit |
| Port register skew | closed: the response clock gate is now an ICGx5 and its registers no longer come out early after routing; the widest port register is 20.3 ps from the mean against 47.15 ps |
| Shift-mode hold across a slice's two trees | flat timing of the rebuilt top meets shift-mode hold at every corner; flat func SS setup misses by 21.8 ps at an input port (`req_data[233]` to `g_lane[4].u_lane.head_target[1]_reg`), which the top alone meets by +3.0 ps, because the flat run takes its port budget from the mean arrival of both levels' registers, 486.3 ps, against the top's own 461.6 ps (the same path loses the 24.7 ps between them); the slices' registers sit later in the tree than the top's, and the tree does not yet even them out |
| Top clock tree | closed for insertion and skew: core_clk 530.7 ps and 95.4 ps, ring_clk 515.3 ps and 44.9 ps (targets 600 ps and 100 ps); 3 tree pins are over 60 ps at SS (88.8 ps at `clkbuf_tap_14_6/A`, whose driver drives 100 um across a slice, 75.6 ps and 65.2 ps at two leaf inputs) |
| ECO repair | the ECO closed the top's setup on its routed database (389 markers after its first detailed route pass although no net was counted as rerouted, then 246, 244 and 0, in 26 minutes); on the slice its repair stops in the resizer (RSZ-0074) and the swapped database stands |
| Clock layers | 74 slice and 70 top clock nets above the leaves leave their layer pair, already in the global route's guides; no router setting found keeps them on the pair without overflow (`elm_slice_clock_1`) |
| Timing views | the slice's Liberty model leaves out the grade derates and early output arcs and counts the output load twice (`views_1`), so the top reads the slice boundary up to 34 ps optimistic at SS; flat timing stands in; `make check-views` was not run again on this build |
| Top's own cells | 19,774 at synthesis with the retimed drain read, against the plan's 16,000 (locked limit 32,000); the drain unit's counter file is most of it |
| Mutant survivors | slice 2, 6, 97, 101, 104 and top 7, 25, 92, 96 survive; no test within the interface shows any of them at the ports, and the notes on surviving mutants give the reason for each and mark each as not proved |
| `make signoff` from a clean checkout | the slice was built by `make` alone from a clean checkout of 5d29ba4 (2 h 35 min, `elm_slice_clean_1`) and the top by `make` from synthesis in the working build on it (3 h 44 min with its ECO), not as one command; with both sign-off runs and the own checks this is about 7 hours, longer than a working session, and detailed routing is most of it (`elm_slice_drt_1`) |
| Release 1.0 | not made, because the own checks above still fail and `make signoff` from a clean checkout has not been run as one command |
| Message model run time | 243 s to 256 s against the 300 s bound, on 4 threads |
| CI time | about 15 minutes on a fresh clone of f91a05b (passed, 6 of 6), which has this session's flow changes, beside the top's own checks; later commits change only records and the README |
| Repeats | the eight slice instances of the top RTL are written out by hand, the reset guard of the assertions is repeated in each of six modules, the shift-mode hold step and the func repair rounds repeat the global route stage's guarded repair and its session set-up, and the shift stage's walk from a clock pin to its port repeats the scan step's (whose depth is bounded for the placed design), so `duplicates` lists them |

The project's own checks (`make own-checks`, each seen to fail on a bad
input in `tests/cases/`) were run on both levels after the first sign-off
run of each (`elm_slice_clean_1`, `birzai_elm_route_5`). At the slice the
grade set-up, SLVT share (2.0%), clock tree (246.6 ps, 27.3 ps), clock
slew (52.2 ps) and scan shift (two chains of 1,716 flops) pass, and the
clock layers fail (74 nets). At the top the grade set-up, SLVT share
(2.8%), clock tree (530.7 ps and 95.4 ps on core_clk, 515.3 ps and
44.9 ps on ring_clk) and flat shift-mode timing (hold +12.3 ps at SS,
+9.9 ps at FF, +19.3 ps at TT) pass. The clock layers (70 nets), clock
slew (3 pins, 88.8 ps) and flat func SS setup (-21.8 ps) fail. The top's
scan shift simulation (eight chains of 3,990 and 3,991 flops), four-state
simulation and spread-current IR check (1.26%) pass.
Each miss is a row in `signoff/pending`.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice's
flow through global placement with its constraint checks, `signoff run
--early` on both levels and the floorplan check `scripts/check_floorplan.tcl`.

| Command | Result |
|---|---|
| `make ci` | the CI checks above |
| `make bench` | the eleven runs of the bench list and `drain_eight` on the RTL (Verilator) |
| `make model` | the two protocol models (needs the Debian package `rumur`; outside CI) |
| `make place` | both levels through detailed placement |
| `make gds` | both levels to GDS, the slice's views between them |
| `make views` | hand-off views of both levels from their final databases |
| `make check-views` | views read back, and the slice's timing model against its own timing |
| `make own-checks` | the project's own sign-off scripts, after both sign-off runs |
| `make signoff` | both levels to GDS, `signoff run` on each, and the own checks |

The project needs the installed `signoff` command, which is its sign-off,
and Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Build results go to
`build/`.

## Documents

| Document | Content |
|---|---|
| `doc/plan.rst` | the specification: units, pipeline, memories, floorplan, clocking, power, timing set-up, sizes |
| `doc/interface.rst` | ports, words, registers and ordering rules |
| `doc/integration.rst` | integration notes |
| `doc/design_review.rst` | review findings, fixes and the tests that cover them |
| `doc/models.rst` | the protocol models and what they found |
| `doc/mutants.rst` | surviving mutants and why no port shows them |
| `runs/README.rst` | the table of flow runs and their records |
