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

The picture shows the routed top level (run `birzai_elm_route_2`): eight
slices in two rows of four, the south row R0 and the north row R180, with
the spine logic between them. `runs/elm_slice_route.png` shows one routed
slice (run `elm_slice_route_3`) with its RAM row along the edge away from
the spine, and `runs/*_place.png` the placed levels.

## Status

The design is **not signed off**. This closure round rebuilt both levels
with their fixes and signed each off again (records `signoff_2`,
`elm_slice_route_3` and `birzai_elm_route_2`): the slice at commit d33dc2d
on the database built from af1a7f2, and the top at commit 9634e89 on the
database built through it. The slice passes 24 checks and the top 22. What
still fails is setup at func SS (slice -15.4 ps on 22 endpoints, top
-22.6 ps on 2), hold at FF on two scan inputs of the top (-6.5 ps), slew
(slice 80 pins, top 59), and at the top the slice's own verdict, because
the ECO repair that would close them stops at the slice and does harm at
the top. Every miss stands in `signoff/pending` with its figure. The runs
are listed in `runs/README.rst`.

**RTL freeze.** The RTL was frozen at commit 67fe7ad. The one change
since (commit 0421834) holds every assertion until a reset has been seen,
because gate-level simulation from random starts failed at time 0 on
assertions that hold only after a reset. The guard is outside synthesis,
so the netlists are unchanged, and the outlines are now fixed sizes in the
floorplan scripts (slice 113.94 x 95.31 um, top 503.77 x 287.82 um).

The following table gives the targets against the measured results.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookups per cycle, eight lanes on eight slices | at least 8 | 8.000 | bench `workload`, `signoff_2` |
| Largest uncontended lookup latency | at most 13 cycles | 10 | every bench run |
| Grants on released extents | 0 | 0 | every bench run |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | slice 28 / 17, top 28 / 18 | `signoff_2` |
| Line and branch coverage | 90% | slice 98.2% / 96.8%, top 98.9% / 97.9% | `signoff_2` |
| Slice cells, synthesis | about 21,000 (locked 42,000) | 16,896 | slice `signoff_2` |
| Top's own cells, synthesis | about 16,000 (locked 32,000) | 19,125 | `birzai_elm_route_2` |
| Slice setup / hold, every mode and corner | 0 | -15.4 ps func SS / +6.0 ps func and shift FF | slice `signoff_2` |
| Top setup / hold, every mode and corner | 0 | -22.6 ps func SS / -6.5 ps func and shift FF | top `signoff_2` |
| Slice insertion, skew at SS | 350 ps, 80 ps | 246.8 ps, 30.0 ps (core_clk) | own checks on `elm_slice_route_3` |
| Top insertion, skew from the top root | 600 ps, 100 ps | 633.8 ps, 119.6 ps (core_clk), 601.6 ps, 118.9 ps (ring_clk) | own checks on `birzai_elm_route_2` |
| Clock slew at every tree pin | 60 ps | slice 68.8 ps (13 pins over), top 35 pins over at SS | own checks on `elm_slice_route_3`, `birzai_elm_route_2` |
| SLVT share | at most 35% | 1.2% slice, 1.6% top | own checks on `elm_slice_route_3`, `birzai_elm_route_2` |
| Static IR drop | 0.5% slice, 1.5% top | 0.392% slice, 1.203% top at its feed points | `signoff_2` |
| Power at the workload, TT | none set | slice 28.2 mW, top 242.8 mW | `signoff_2` |
| DRC, LVS, routing, antennas | clean | clean at both levels (DRC beyond the stock cells' markers) | `signoff_2` |

Every timing figure that crosses a RAM rests on its typical-only view with
a 10% derate, so it is an estimate.

## Open items

The following items are open, each with its reason. The sign-off misses
are in `signoff/pending`.

| Item | State |
|---|---|
| ECO repair | in the flow at both levels, in a session of its own on the routed database, kept only if it routes with no marker and makes neither setup nor hold worse; on the slice its detailed route stopped on a record RAM data pin without an access point (DRT-1231) twice and then ended with 1,929 markers (`elm_slice_route_3`); on the top it routed clean but took setup from -22.6 to -387.5 ps, because hold buffers at the south update pins were legalized far from them (`birzai_elm_route_2`), so the top holds it back; rerouting every net on the kept guides (slice) and legalizing near the pins (top) are the next attempts |
| Setup, hold and slew | slice -15.4 ps on 22 endpoints and 80 slew pins, top -22.6 ps and -6.5 ps on 2 endpoints each and 59 slew pins, all of which the ECO would repair; routed slews read well above the global route estimates that repair met with a 20% margin |
| Shift-mode hold across levels | flat timing finds -91.4 ps at SS inside `u_slice7`, from its ring access request register to the request synchroniser, because the top's trees deliver the slice's ring clock about 200 ps before its core clock; the slices' models cannot show it, and the top's ring and core leaf targets must be balanced together with the slices' own insertions |
| Top clock tree | the tree stage delays early leaves to the latest twentieth; the ring leaves overshot by up to 110 ps and the core root was then delayed to match, so insertion is 633.8 ps (core_clk) and 601.6 ps (ring_clk) against 600 ps, and skew 119.6 ps and 118.9 ps against 100 ps |
| Clock layers | 76 slice and 57 top clock nets above the leaves leave their layer pair for short pieces at pins and vias; not yet worked on |
| Clock slew | slice 13 pins of one leaf over 60 ps at SS (68.8 ps, after 53.3 ps in the first pass), top 35 pins |
| Timing views | the slice's Liberty model leaves out the grade derates and early output arcs and counts the output load twice (`views_1`), so the top reads the slice boundary up to 34 ps optimistic at SS; flat timing stands in |
| Top's own cells | 19,125 at synthesis against the plan's 16,000 (locked limit 32,000); the drain unit's counter file is most of it |
| Mutant survivors | slice 2, 6, 97, 101, 104 and top 7, 25, 92, 96 survive; no test within the interface shows any of them at the ports, and the notes on surviving mutants give the reason for each and mark each as not proved |
| Hand-refreshed stage sums | the top's tree settings, the ECO script and the synthesis inputs changed after the slice was built; the slice's stage sums were refreshed by hand where the change is inactive at the slice, so that the top could be built on it, and a clean `make` has not yet rebuilt the slice with them |
| `make signoff` from a clean checkout | not yet run as one command |
| Message model run time | 243 s to 256 s against the 300 s bound, on 4 threads |
| CI time | about 23 minutes on fresh clones of d33dc2d, 9634e89 and 7b37b85 (all passed); later commits change only the README |
| Repeats | the eight slice instances of the top RTL are written out by hand, the reset guard of the assertions is repeated in each of six modules, and the shift-mode hold step repeats the global route stage's guarded hold repair, so `duplicates` lists them |

The project's own checks (`make own-checks`, each seen to fail on a bad
input in `tests/cases/`) were run on both rebuilt levels after their
sign-off runs. The grade set-up passes in all 12 timing runs, the SLVT
share passes (1.2% slice, 1.6% top), the four-state simulation passes
(441 core and 103 ring samples known after reset), and the scan shift
simulation passes through both slice chains (1,716 flops each) and all
eight top chains (3,967 flops each, through the slices' chains first).
The new check `check-spread-ir`, which spreads each slice's current along
its supply straps because the sign-off analysis draws it at the straps'
midpoints, passes at the top (8.14 mV, 1.16%). The slice passes insertion
and skew (246.8 ps, 30.0 ps). Clock slew and clock layers fail at both
levels, the top's insertion and skew fail (633.8 ps, 119.6 ps), and flat
timing across both netlists fails with the top's two setup and two hold
endpoints and with shift-mode hold of -91.4 ps inside one slice, where
the top delivers the slice's ring clock about 200 ps before its core
clock. `make check-views` reads every view back (the top's GDS now holds
each shape once) and fails its comparison of the slice's timing model
with the slice's own timing. Each miss is a row in `signoff/pending`.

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
