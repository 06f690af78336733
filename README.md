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

![Placed top level](runs/birzai_elm_place.png)

The picture shows the placed top level (run `birzai_elm_place_4`): eight
slices in two rows of four, the south row R0 and the north row R180, with
the spine logic between them. `runs/elm_slice_place.png` shows one placed
slice with its RAM row along the edge away from the spine.

## Status

The design is **not signed off**. Both levels are placed at full size on
their designed floorplans and meet placed timing. The slice has a clock
tree and a global route without overflow, and its detailed route had not
finished when these figures were taken. The top has only trial clock
trees. No GDS, hand-off view or full `signoff run` exists yet, so no
routed timing, power, IR-drop, DRC or LVS figure below is a sign-off
figure. Every figure names the run that made it, and the runs are listed
in `runs/README.rst`. The figures come from commit 46a3796 and earlier,
as named.

The following table gives the targets against the measured results.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lookups per cycle, eight lanes on eight slices | at least 8 | 8.000 | bench `workload`, 5685607 |
| Largest uncontended lookup latency | at most 13 cycles | 10 | every bench run, 5685607 |
| Grants on released extents | 0 | 0 | every bench run, 5685607 |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | slice 28 / 17, top 28 / 18 | `signoff --only mutants`, 5685607 |
| Line and branch coverage | 90% | passes on both levels | `signoff --only coverage`, 5685607 |
| Slice placed setup WNS at SS, grade, OCV, ideal clocks | -47 ps (placement target) | +22.4 ps, TNS 0 | `elm_slice_place_4`, fa57b72 + |
| Top placed setup WNS at SS, grade, OCV, ideal clocks | -47 ps (placement target) | +11.0 ps, TNS 0 | `birzai_elm_place_4`, fa57b72 + |
| Slice cells, synthesis / placed | about 21,000 (locked 42,000) | 16,905 / 20,574 | `elm_slice_place_4` |
| Top's own cells, synthesis / placed | about 16,000 (locked 32,000) | 19,088 / 32,805 | `birzai_elm_place_4` |
| Placed total, cells and RAMs | about 184,000 and 24 | 197,397 and 24 | both runs above |
| SLVT share | at most 35% | 0.2% slice, 0.3% top | both runs above |
| Worst update, slice closed to lookups | at most 2,048 cycles | 1,230 | slice simulation of the worst case |
| Slice setup and hold at global route, SS / FF | 0 | -0.2 ps / +6.7 ps | `elm_slice_route_1`, a9c8d6f + |
| Slice insertion delay, skew, clock slew at SS | 350 ps, 80 ps, 60 ps | 262 ps, 86 ps, 58.8 ps | `elm_slice_route_1` tree |
| Top insertion delay, cross-level skew | 600 ps, 100 ps | not yet run | |
| Setup and hold slack, every mode and corner, routed | 0 | not yet run | |
| Static IR drop | 0.5% slice, 1.5% top | not yet run | |
| DRC, LVS | clean | not yet run | |

A commit marked + ran with flow scripts that were committed just after it
(`runs/README.rst`). Placed figures use ideal clocks and estimated wires,
and the top's rest on the slice's timing views from placement, so they are
estimates. The RAMs have a typical view only, so every timing figure that
crosses a RAM is an estimate too.

## Open items

The following items are open, each with its reason.

| Item | State |
|---|---|
| Slice detailed route, ECO, GDS, views | running at the end of the session: 15,080 router markers after the first pass, 3,049 after the second |
| Top clock tree and route | four trial trees (`birzai_elm_cts_1`): the slice clock pins now hang on buffers of their own, balanced to the slice's insertion; a probe global route of the placed top overflowed 484 tiles, 476 of them on M7 over the slices, not yet diagnosed |
| Full `signoff run` on both levels, `make signoff` | not yet run, so `signoff/pending` is not written |
| Slice clock skew | 86 ps after the tree against 80 ps |
| Top's own cells | 19,088 at synthesis against the plan's 16,000 (locked limit 32,000); the drain unit's counter file is most of it |
| Top transition at placement | 51 ring nets from the ring head to slice 0 reach 132 ps against 90 ps, on estimated wires across two slices |
| Shift mode in the flow | the flow times and repairs the functional mode only; signoff times both |
| Eight release markers in one cycle | `make bench` run `drain_eight` brings one marker from every slice into one cycle and proves it through a read-only tap on the drain unit's marker inputs; the tap reaches inside the design, so the run is not in the bench list of `design.json` and neither CI nor `signoff` runs it |
| Mutant survivors | slice 2, 6, 97, 101, 104 and top 7, 25, 92, 96 survive; the notes on surviving mutants argue for each why no port shows it (top 25 only lengthens a release within the specification's limits), but none is proved equivalent |
| Message model run time | 250 s against the 300 s bound, on 4 threads |
| CI time | about 20 minutes on a fresh clone of 02a794f (passed), of which the top's mutants take about 10 |
| Top RTL repeats | the eight slice instances are written out by hand, so `duplicates` lists them |

The own sign-off scripts (`make own-checks`: clock layers, clock slew,
insertion and skew, flat timing, SLVT share and utilization, grade set-up
in every timing run, scan shift through every chain, four-state
simulation) were each seen to fail on a bad input in `tests/cases/`. On
the placed and tree databases the scan shift, four-state, SLVT, grade and
slice clock checks pass; clock layers and flat timing fail until the
levels are routed.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run --only lock,design,bench,mutants` on both levels, the slice's
flow through global placement with its constraint checks, `signoff run
--early` on both levels and the floorplan check `scripts/check_floorplan.tcl`.

| Command | Result |
|---|---|
| `make ci` | the CI checks above |
| `make bench` | the ten testbench runs on the RTL (Verilator) |
| `make model` | the two protocol models (needs the Debian package `rumur`; outside CI) |
| `make place` | both levels through detailed placement |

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
