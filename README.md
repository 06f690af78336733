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

The picture shows the routed top level (run `birzai_elm_route_4`): eight
slices in two rows of four, the south row R0 and the north row R180, with
the spine logic between them. `runs/elm_slice_route.png` shows one routed
slice (run `elm_slice_route_5`) with its RAM row along the edge away from
the spine, and `runs/*_place.png` the placed levels.

## Status

The slice `elm_slice` is **signed off** (SIGNOFF PASS, 28 checks, record
`elm_slice_route_5`). It was built again from its shift stage with a hold
margin between its two clock trees that the top needs in shift mode, and
its ECO swapped two slew drivers to SLVT. Its setup margin at sign-off is
+0.5 ps. The top `birzai_elm` is **not signed off**. It is being rebuilt on this
slice with the drain unit's counter read retimed and new clock trees
(record `birzai_elm_route_4`): on the final global routes it meets setup
by 15.7 ps and hold by 10.0 ps, with seven clock pins over the slew
limit, and its detailed route, sign-off and own checks have not ended.
The top's figures in the table below are those of the last routed top
(`birzai_elm_route_3`, SIGNOFF OPEN with 26 checks passed, setup -13.1 ps
and 32 slew pins). Every miss stands in `signoff/pending`. The runs are
listed in `runs/README.rst`.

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
| Lookups per cycle, eight lanes on eight slices | at least 8 | 8.000 | bench `workload`, `signoff_3` |
| Largest uncontended lookup latency | at most 13 cycles | 10 | every bench run |
| Grants on released extents | 0 | 0 | every bench run |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | slice 28 / 17, top 28 / 18 | slice `elm_slice_route_5`, top `signoff_3` |
| Line and branch coverage | 90% | slice 98.2% / 96.8%, top 98.9% / 97.9% | slice `elm_slice_route_5`, top `signoff_3` |
| Slice cells, synthesis | about 21,000 (locked 42,000) | 16,896 | slice `elm_slice_route_5` |
| Top's own cells, synthesis | about 16,000 (locked 32,000) | 19,125 | top `signoff_3` |
| Slice setup / hold, every mode and corner | 0 | +0.5 ps / +8.4 ps | slice `elm_slice_route_5` (commit b05b52c) |
| Top setup / hold, every mode and corner | 0 | -13.1 ps func SS / +4.7 ps | top `signoff_3` |
| Slice insertion, skew at SS | 350 ps, 80 ps | 246.6 ps, 27.3 ps (core_clk) | own checks on `elm_slice_route_5` |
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
| Top setup | -13.1 ps at func SS on 3 drain endpoints in the last routed top (`birzai_elm_route_3`), from the counter file through its read and forwarding to `apply_value`; the read is now retimed by a cycle (commit 5cf15fc), and on the rebuild the drain paths left the worst lists (global route +2.9 ps at an input port, func repair on the final routes +15.7 ps); the routed figure is not in yet |
| Top slew | 32 pins over 90 ps at SS in the last routed top; after the rebuild's func repair seven clock pins are over, the worst the first repeater of a tap chain (`clkbuf_tap_14_6/A`, 133.3 ps) and the response clock gate of the update dispatcher, whose ICGx1 drives its tree buffer and two split copies (113.9 ps) |
| Shift-mode hold across a slice's two trees | flat timing of the last top missed it by 75.8 ps at SS; the slice's shift-stage repair now adds 110 ps of margin into its ring registers and 50 ps into its core registers (`elm_slice_route_5`, 1,228 hold buffers); flat timing on the rebuilt top has not been read yet |
| Top clock tree | 752.6 ps and 136.8 ps of insertion and skew in the last routed top, from a stale buffer delay in the equalizer (`birzai_elm_cts_2`); on the rebuild the tree stage hangs the core sinks at 276.0 to 498.4 ps and the ring sinks at 294.6 to 494.5 ps, and the own check on the routed top has not been run |
| ECO repair | the ECO now swaps the driver of a pin over its limit to SLVT without new wire, which closed the slice's last two slew pins; its routed repair stopped on the slice twice on pins without access points (DRT-1231) and then did not converge, and on a later run in the resizer (RSZ-0074), so it is cut at two attempts of ten passes and never stops the stage |
| Clock layers | 74 slice and 62 top clock nets above the leaves leave their layer pair, already in the global route's guides; no router setting found keeps them on the pair without overflow (`elm_slice_clock_1`) |
| Timing views | the slice's Liberty model leaves out the grade derates and early output arcs and counts the output load twice (`views_1`), so the top reads the slice boundary up to 34 ps optimistic at SS; flat timing stands in; `make check-views` was not run again on this build |
| Top's own cells | 19,774 at synthesis with the retimed drain read, against the plan's 16,000 (locked limit 32,000); the drain unit's counter file is most of it |
| Mutant survivors | slice 2, 6, 97, 101, 104 and top 7, 25, 92, 96 survive; no test within the interface shows any of them at the ports, and the notes on surviving mutants give the reason for each and mark each as not proved |
| `make signoff` from a clean checkout | its steps were run one at a time in a clean checkout of 0e59407, with the slice's sign-off beside the top's build, not as one command; the slice of `elm_slice_route_5` was built from that build's shift stage, and its tree stage sum holds the earlier tree script, so a plain `make` builds it again from the tree |
| Release 1.0 | not made, because the top is not closed |
| Message model run time | 243 s to 256 s against the 300 s bound, on 4 threads |
| CI time | about 16 minutes on a fresh clone of f9477d7 (passed), which has the retimed drain read, beside the top's detailed route; later commits change only records and the README |
| Repeats | the eight slice instances of the top RTL are written out by hand, the reset guard of the assertions is repeated in each of six modules, the shift-mode hold step and the func repair rounds repeat the global route stage's guarded repair and its session set-up, and the shift stage's walk from a clock pin to its port repeats the scan step's (whose depth is bounded for the placed design), so `duplicates` lists them |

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
