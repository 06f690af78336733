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

The picture shows the routed top level (run `birzai_elm_route_1`): eight
slices in two rows of four, the south row R0 and the north row R180, with
the spine logic between them. `runs/elm_slice_route.png` shows one routed
slice (run `elm_slice_route_2`) with its RAM row along the edge away from
the spine, and `runs/*_place.png` the placed levels.

## Status

The design is **not signed off**. Both levels are routed to GDS at full
size, and `signoff run` has been run in full on each, the slice first
(verdict SIGNOFF FAIL, 23 checks pass, 4 fail) and then the top (verdict
SIGNOFF FAIL, 20 checks pass, 9 fail). Every miss stands in `signoff/pending` with its figure. The
slice's figures come from commit 4f98dc3 and its sign-off run on the
database built at 6a7f186 with the ECO change of ba2ea28; the top's from
its run on the database built through ddcea09. The runs are listed in
`runs/README.rst`.

**RTL freeze.** The RTL is frozen as of commit 67fe7ad, the last that
changed `rtl/`, which both routed levels and both sign-off runs were
built from. A later RTL change needs a reason from a report, a review or
a failing test. The first such changes are known: the RTL assertions that
fail gate-level simulation from a random start need a reset guard that
survives one.

The following table gives the targets against the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookups per cycle, eight lanes on eight slices | at least 8 | 8.000 | bench `workload`, both sign-off runs |
| Largest uncontended lookup latency | at most 13 cycles | 10 | every bench run |
| Grants on released extents | 0 | 0 | every bench run |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | slice 28 / 17, top 28 / 18 | both sign-off runs |
| Line and branch coverage | 90% | slice 98.1% / 96.7% | slice sign-off run |
| Slice cells, synthesis / final | about 21,000 (locked 42,000) | 16,902 / 25,103 | slice sign-off run |
| Top's own cells, synthesis | about 16,000 (locked 32,000) | 19,044 | `birzai_elm_route_1` |
| Slice setup / hold, every mode and corner | 0 | +7.1 ps func SS / -61.8 ps shift SS (func FF +8.8 ps) | slice sign-off run |
| Top setup / hold, every mode and corner | 0 | -16.8 ps func SS / -286.4 ps shift SS | top sign-off run |
| Slice insertion, skew, clock slew at SS | 350 ps, 80 ps, 60 ps | 252.3 ps, 51.6 ps, 53.3 ps | `make own-checks` |
| Top insertion, skew from the top root | 600 ps, 100 ps | 594.4 ps, 187.7 ps (core_clk) | `make own-checks` |
| Clock slew at every tree pin | 60 ps | slice 53.3 ps, top 107.0 ps at SS | `make own-checks` |
| SLVT share | at most 35% | 0.9% slice, 0.7% top | `make own-checks` |
| Static IR drop | 0.5% slice, 1.5% top | 0.552% slice, 6.55% top | both sign-off runs |
| Slice power at the workload | none set | 28.0 mW | slice sign-off run |
| DRC, LVS, routing, antennas | clean | clean at both levels (DRC beyond the stock cells' markers) | both sign-off runs |

Every timing figure that crosses a RAM rests on its typical-only view with
a 10% derate, so it is an estimate.

## Open items

The following items are open, each with its reason. The sign-off misses
are in `signoff/pending`.

| Item | State |
|---|---|
| ECO repair | held back at both levels: after its repair, detailed route on the routed slice stopped with pins not visited and a connectivity break on `ring_in_data[19]` (`elm_slice_route_2`), so the slew misses (slice 127 pins up to 122.6 ps, top 315 up to 268 ps) and the last setup and hold misses are not repaired |
| Shift-mode hold | the flow repairs hold in func mode only; the register access synchronisers and the ring outputs miss in shift mode at both levels |
| IR drop | the slice misses by 0.05% at the low record RAM; the top reads 6.55% with its 12 M9 pin shapes as the only supply points, and needs feed points on the M9 straps |
| Gate-level simulation | every run fails at time 0 from random starts, on RTL assertions that hold only after a reset (top drain credits, slice update engine) |
| Top clock tree | core_clk skew 187.7 ps and ring_clk skew 242.1 ps against 100 ps; the ring_clk pins of all slices hang on the ring tree's root up to 317 um away; 72 tree pins over 60 ps slew at SS |
| Clock layers | 46 slice and 22 top clock nets above the leaves leave their layer pair for short pieces |
| Top's own cells | 19,044 at synthesis against the plan's 16,000 (locked limit 32,000); the drain unit's counter file is most of it |
| Eight release markers in one cycle | `make bench` run `drain_eight` brings one marker from every slice into one cycle and proves it through a read-only tap on the drain unit's marker inputs; the tap reaches inside the design, so the run is not in the bench list of `design.json` and neither CI nor `signoff` runs it |
| Mutant survivors | slice 2, 6, 97, 101, 104 and top 7, 25, 92, 96 survive; the notes on surviving mutants argue for each why no port shows it (top 25 only lengthens a release within the specification's limits), but none is proved equivalent |
| Hand-refreshed stage sums | three flow scripts gained top-only settings while the slice was being built; the slice's stage sums were refreshed by hand where its commands stayed the same, so a clean `make` has not yet rebuilt the slice with them |
| `make signoff` from a clean checkout | not yet run as one command; its parts (both flows, both sign-off runs, `make own-checks`) were run in this state |
| Message model run time | 250 s against the 300 s bound, on 4 threads |
| CI time | about 20 minutes on a fresh clone of 43bfe36 (passed); later commits change only the README |
| Top RTL repeats | the eight slice instances are written out by hand, so `duplicates` lists them |

The project's own sign-off scripts (`make own-checks`, each seen to fail
on a bad input in `tests/cases/`) were run on both routed levels after the
sign-off runs. The grade set-up check passes in all 12 timing runs, the
SLVT share and utilization check passes (0.9% SLVT and 62.7% utilization
in the slice, 0.7% and 64.5% in the top), the four-state simulation passes
(441 core and 103 ring samples known after reset), and the scan shift
simulation passes through both slice chains (1,716 flops each) and all
eight top chains (3,967 flops each, through the slices' chains). The slice
passes the clock slew check (53.3 ps) and the insertion and skew check.
The top fails clock slew and skew, flat timing across both netlists fails,
and the clock layer check fails at both levels; each is a row in
`signoff/pending`.

## Use

The test command is `make ci`, which `.ci/run` calls. It runs
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice's
flow through global placement with its constraint checks, `signoff run
--early` on both levels and the floorplan check `scripts/check_floorplan.tcl`.

| Command | Result |
|---|---|
| `make ci` | the CI checks above |
| `make bench` | the eleven testbench runs on the RTL (Verilator) |
| `make model` | the two protocol models (needs the Debian package `rumur`; outside CI) |
| `make place` | both levels through detailed placement |
| `make gds` | both levels to GDS, the slice's views between them |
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
