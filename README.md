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
+0.5 ps. The top `birzai_elm` is **not signed off**. It was rebuilt on this slice
with the drain unit's counter read retimed and new clock trees (record
`birzai_elm_route_4`), and now meets setup (+2.4 ps) and hold (+7.6 ps)
over every mode and corner. `signoff run` gave SIGNOFF FAIL with 26
checks passed: 18 pins over the slew limit (open), one port register
clocked 48.2 ps before the mean against 47.15 ps, and the slack row of
the pending list, under which nothing failed any more. Both rows were
brought to this result, and a second run with them gave SIGNOFF OPEN
with 27 checks passed and only clocks and electrical open. Every miss stands in `signoff/pending`. The runs are listed in
`runs/README.rst`.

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
| Lookups per cycle, eight lanes on eight slices | at least 8 | 8.000 | bench `workload`, `elm_slice_route_5`, `birzai_elm_route_4` |
| Largest uncontended lookup latency | at most 13 cycles | 10 | every bench run |
| Grants on released extents | 0 | 0 | every bench run |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | slice 28 / 17, top 28 / 18 | `elm_slice_route_5`, `birzai_elm_route_4` |
| Line and branch coverage | 90% | slice 98.2% / 96.8%, top 98.9% / 97.9% | `elm_slice_route_5`, `birzai_elm_route_4` |
| Slice cells, synthesis | about 21,000 (locked 42,000) | 16,896 | slice `elm_slice_route_5` |
| Top's own cells, synthesis | about 16,000 (locked 32,000) | 19,766 | top `birzai_elm_route_4` |
| Slice setup / hold, every mode and corner | 0 | +0.5 ps / +8.4 ps | slice `elm_slice_route_5` (commit b05b52c) |
| Top setup / hold, every mode and corner | 0 | +2.4 ps / +7.6 ps | top `birzai_elm_route_4` (commit 12c5bfd and later) |
| Slice insertion, skew at SS | 350 ps, 80 ps | 246.6 ps, 27.3 ps (core_clk) | own checks on `elm_slice_route_5` |
| Top insertion, skew from the top root | 600 ps, 100 ps | 532.6 ps, 113.0 ps (core_clk, earliest `upd_rsp_data[30]_reg`), 520.4 ps, 49.0 ps (ring_clk) | own checks on `birzai_elm_route_4` |
| Clock slew at every tree pin | 60 ps | slice 52.2 ps, top 7 pins over at SS (91.7 ps at `clkbuf_tap_14_6/A`) | own checks on `elm_slice_route_5`, `birzai_elm_route_4` |
| SLVT share | at most 35% | 2.0% slice, 1.7% top | own checks on `elm_slice_route_5`, `birzai_elm_route_4` |
| Static IR drop | 0.5% slice, 1.5% top | 0.392% slice, 1.233% top at its feed points | `elm_slice_route_5`, `birzai_elm_route_4` |
| Power at the workload, TT | none set | slice 28.2 mW, top 244.0 mW | `elm_slice_route_5`, `birzai_elm_route_4` |
| DRC, LVS, routing, antennas | clean | clean at both levels (DRC beyond the stock cells' markers) | `elm_slice_route_5`, `birzai_elm_route_4` |

Every timing figure that crosses a RAM rests on its typical-only view with
a 10% derate, so it is an estimate.

## Open items

The following items are open, each with its reason. The sign-off misses
are in `signoff/pending`.

| Item | State |
|---|---|
| Top setup | closed: the drain unit's counter read was retimed by a cycle (commit 5cf15fc), where the last top missed by 13.1 ps, and the rebuilt top meets setup by 2.4 ps at sign-off |
| Top slew | 18 pins over 90 ps at SS, worst 102.4 ps at `place40664/A`; the ECO swapped 18 drivers to SLVT first, and its routed repair, which buffers the rest, was stopped in its detailed route for time (about 8 minutes a pass on the top) |
| Port register skew | `upd_rsp_data[30]_reg` is clocked 48.2 ps before the mean of the top's 1,325 port registers, against 47.15 ps; it is also the earliest core register, which puts the top's core skew at 113.0 ps against 100 ps; its leaf has not been traced yet |
| Shift-mode hold across a slice's two trees | the slice's shift-stage repair now adds 110 ps of margin into its ring registers and 50 ps into its core registers (`elm_slice_route_5`, 1,228 hold buffers); flat timing of the rebuilt top now meets shift-mode hold at every corner (+24.9 ps at SS, +8.0 ps at FF, +18.5 ps at TT, against -75.8 ps at SS before); flat func SS setup misses by 7.5 ps at an input port (`req_data[287]` to a lane register), which the top alone meets, because the flat run takes its port budgets from the mean arrival of both levels' registers (taken as the cause, not confirmed) |
| Top clock tree | insertion 532.6 ps and 520.4 ps and ring skew 49.0 ps meet their targets (752.6 ps before, from a stale buffer delay in the equalizer, `birzai_elm_cts_2`); core skew is 113.0 ps because of the one early port register above; 7 tree pins are over 60 ps at SS (worst 91.7 ps at `clkbuf_tap_14_6/A`, and the outputs of the update dispatcher's response clock gate, whose ICGx1 drives two split copies) |
| ECO repair | the ECO swaps the driver of a pin over its limit to SLVT without new wire, which closed the slice's last two slew pins and 39 lines of the top's; its routed repair stopped on the slice on pins without access points (DRT-1231), did not converge there, then stopped in the resizer (RSZ-0074), and on the top it was stopped by hand in its second pass, so both final databases are the swapped ones |
| Clock layers | 74 slice clock nets and, in the last routed top, 62 top clock nets above the leaves leave their layer pair (not read on the rebuilt top), already in the global route's guides; no router setting found keeps them on the pair without overflow (`elm_slice_clock_1`) |
| Timing views | the slice's Liberty model leaves out the grade derates and early output arcs and counts the output load twice (`views_1`), so the top reads the slice boundary up to 34 ps optimistic at SS; flat timing stands in; `make check-views` was not run again on this build |
| Top's own cells | 19,774 at synthesis with the retimed drain read, against the plan's 16,000 (locked limit 32,000); the drain unit's counter file is most of it |
| Mutant survivors | slice 2, 6, 97, 101, 104 and top 7, 25, 92, 96 survive; no test within the interface shows any of them at the ports, and the notes on surviving mutants give the reason for each and mark each as not proved |
| `make signoff` from a clean checkout | its steps were run one at a time in a clean checkout of 0e59407, with the slice's sign-off beside the top's build, not as one command; the slice of `elm_slice_route_5` was built from that build's shift stage, and its tree stage sum holds the earlier tree script, so a plain `make` builds it again from the tree |
| Release 1.0 | not made, because the top is not closed |
| Message model run time | 243 s to 256 s against the 300 s bound, on 4 threads |
| CI time | about 16 minutes on a fresh clone of f9477d7 (passed), which has the retimed drain read, beside the top's detailed route; later commits change only records and the README |
| Repeats | the eight slice instances of the top RTL are written out by hand, the reset guard of the assertions is repeated in each of six modules, the shift-mode hold step and the func repair rounds repeat the global route stage's guarded repair and its session set-up, and the shift stage's walk from a clock pin to its port repeats the scan step's (whose depth is bounded for the placed design), so `duplicates` lists them |

The project's own checks (`make own-checks`, each seen to fail on a bad
input in `tests/cases/`) were run on both levels of this session's
builds after their sign-off runs. At the slice the grade set-up, SLVT
share (2.0%), clock tree (246.6 ps, 27.3 ps), clock slew (52.2 ps) and
scan shift (two chains of 1,716 flops) pass, and the clock layers fail
(74 nets). At the top the grade set-up, SLVT share (1.7%) and flat
shift-mode timing pass; the clock tree (core skew 113.0 ps), clock slew
(7 pins) and flat func SS setup (-7.5 ps) fail; the clock layers, the
scan shift simulation, the four-state simulation and the spread-current
IR check were not run on the rebuilt top, for time (they passed on the
last routed top, record `signoff_3`, except the clock layers). Each miss
is a row in `signoff/pending`.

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
