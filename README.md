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

The picture shows the routed top level (run `birzai_elm_route_3`): eight
slices in two rows of four, the south row R0 and the north row R180, with
the spine logic between them. `runs/elm_slice_route.png` shows one routed
slice (run `elm_slice_route_4`) with its RAM row along the edge away from
the spine, and `runs/*_place.png` the placed levels.

## Status

The slice `elm_slice` is **signed off** (SIGNOFF PASS, 27 checks, record
`signoff_3`). The top `birzai_elm` is **not signed off** (SIGNOFF OPEN,
26 checks passed, slack and electrical open). Both levels were built
with `make` from a clean checkout of commit 0e59407, and signed off there
with the pending list of commit 8e71750 (the top again with that of
abcf285). The commits since 0e59407 change only the pending list, the
records and the documents. The top fails setup at func SS by 13.1 ps on 3 endpoints of the drain
unit and has 32 pins over the slew limit. Every miss stands in
`signoff/pending` with its figure and cause. The runs are listed in
`runs/README.rst`.

**RTL freeze.** The RTL was frozen at commit 67fe7ad. The one change
since (commit 0421834) holds every assertion until a reset has been seen,
because gate-level simulation from random starts failed at time 0 on
assertions that hold only after a reset. The guard is outside synthesis,
so the netlists are unchanged, and the outlines are fixed sizes in the
floorplan scripts (slice 113.94 x 95.31 um, top 503.77 x 287.82 um).

The following table gives the targets against the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookups per cycle, eight lanes on eight slices | at least 8 | 8.000 | bench `workload`, `signoff_3` |
| Largest uncontended lookup latency | at most 13 cycles | 10 | every bench run |
| Grants on released extents | 0 | 0 | every bench run |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | slice 28 / 17, top 28 / 18 | `signoff_3` |
| Line and branch coverage | 90% | slice 98.2% / 96.8%, top 98.9% / 97.9% | `signoff_3` |
| Slice cells, synthesis | about 21,000 (locked 42,000) | 16,896 | slice `signoff_3` |
| Top's own cells, synthesis | about 16,000 (locked 32,000) | 19,125 | top `signoff_3` |
| Slice setup / hold, every mode and corner | 0 | +12.9 ps / +6.7 ps | slice `signoff_3` |
| Top setup / hold, every mode and corner | 0 | -13.1 ps func SS / +4.7 ps | top `signoff_3` |
| Slice insertion, skew at SS | 350 ps, 80 ps | 246.7 ps, 29.1 ps (core_clk) | own checks on `elm_slice_route_4` |
| Top insertion, skew from the top root | 600 ps, 100 ps | 752.6 ps, 136.8 ps (core_clk), 749.8 ps, 90.7 ps (ring_clk) | own checks on `birzai_elm_route_3` |
| Clock slew at every tree pin | 60 ps | slice 52.1 ps, top 35 pins over at SS (118.6 ps) | own checks on `elm_slice_route_4`, `birzai_elm_route_3` |
| SLVT share | at most 35% | 2.1% slice, 1.9% top | own checks on `elm_slice_route_4`, `birzai_elm_route_3` |
| Static IR drop | 0.5% slice, 1.5% top | 0.392% slice, 1.203% top at its feed points | `signoff_3` |
| Power at the workload, TT | none set | slice 28.2 mW, top 243.3 mW | `signoff_3` |
| DRC, LVS, routing, antennas | clean | clean at both levels (DRC beyond the stock cells' markers) | `signoff_3` |

Every timing figure that crosses a RAM rests on its typical-only view with
a 10% derate, so it is an estimate.

## Open items

The following items are open, each with its reason. The sign-off misses
are in `signoff/pending`.

| Item | State |
|---|---|
| Top setup | -13.1 ps at func SS on 3 endpoints, from the drain unit's counter file through its read and forwarding to `apply_value`, about 900 ps of logic in one cycle; the func repair on the final routes met it at global route (+8.9 ps) and the route lost 22 ps; the path needs a shorter cone, not more repair |
| Top slew | 32 pins over 90 ps at SS, the worst the first repeaters of the tap chains to the slice clock pins (118.6 ps), which hang on a tree buffer that drives several chains; a repeater of each chain's own beside its tap met them at global route but added 20 to 70 ps of insertion (`birzai_elm_probe_2`) |
| Shift-mode hold across a slice's two trees | flat timing misses it by 75.8 ps at SS, although the top now delivers each slice's ring and core clock pins within 33 ps; the two trees share no path on the die, so the early arrival of one meets the late arrival of the other, about 100 ps apart with the grade derates at 650 ps of insertion; the slice's paths between its trees need that spread as hold margin in its own shift-stage repair |
| Top clock tree | insertion 752.6 ps (core_clk) and 749.8 ps (ring_clk) against 600 ps, and core skew 136.8 ps; the ring leaves overshot their target by up to 237 ps in the tree stage, and the core tree was delayed at its root to match |
| ECO repair | the slice needed none in this build; on the top it routed clean in the last build but took setup from -22.6 to -387.5 ps, because hold buffers at the south update pins were legalized far from them (`birzai_elm_route_2`), so the top holds it back; a trial on the last slice that took every signal wire off passed the router's first two passes without the pin access error that stopped the ECO before, and was stopped there (`elm_slice_route_4`) |
| Clock layers | 67 slice and 62 top clock nets above the leaves leave their layer pair, already in the global route's guides; no router setting found keeps them on the pair without overflow (`elm_slice_clock_1`) |
| Timing views | the slice's Liberty model leaves out the grade derates and early output arcs and counts the output load twice (`views_1`), so the top reads the slice boundary up to 34 ps optimistic at SS; flat timing stands in; `make check-views` was not run again on this build |
| Top's own cells | 19,125 at synthesis against the plan's 16,000 (locked limit 32,000); the drain unit's counter file is most of it |
| Mutant survivors | slice 2, 6, 97, 101, 104 and top 7, 25, 92, 96 survive; no test within the interface shows any of them at the ports, and the notes on surviving mutants give the reason for each and mark each as not proved |
| `make signoff` from a clean checkout | its steps were run one at a time in a clean checkout of 0e59407, with the slice's sign-off beside the top's build, not as one command |
| Release 1.0 | not made, because the top is not closed |
| Message model run time | 243 s to 256 s against the 300 s bound, on 4 threads |
| CI time | about 21 minutes on a fresh clone of 06ac9f6 (passed), and 25 minutes on bb90b8c; later commits change only the README |
| Repeats | the eight slice instances of the top RTL are written out by hand, the reset guard of the assertions is repeated in each of six modules, and the shift-mode hold step and the func repair rounds repeat the global route stage's guarded repair and its session set-up, so `duplicates` lists them |

The project's own checks (`make own-checks`, each seen to fail on a bad
input in `tests/cases/`) were run on both levels of the clean build after
their sign-off runs. The grade set-up passes in all 12 timing runs, the
SLVT share passes (2.1% slice, 1.9% top), the four-state simulation
passes (441 core and 103 ring samples known after reset), the scan shift
simulation passes through both slice chains (1,716 flops each) and all
eight top chains (3,967 flops each), and the spread-current IR check
passes at the top (7.84 mV, 1.12%). At the slice the clock tree (246.7 ps,
29.1 ps) and clock slew (52.1 ps) pass. Clock layers fail at both levels,
and at the top the clock tree (752.6 ps, 136.8 ps), clock slew (35 pins)
and flat timing (func setup -13.1 ps, shift-mode hold -75.8 ps at SS
between a slice's two trees) fail. Each miss is a row in
`signoff/pending`.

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
