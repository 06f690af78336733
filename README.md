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

![Placed slice](runs/elm_slice_place.png)

The picture shows the placed slice (run `elm_slice_place_2`): the RAM row
along the south edge with the node RAM in the middle, the logic above it
and the M6 bands reserved for the top.

## Status

The design is **not signed off**. It is placed at both levels. Clock
trees, routing, GDS, hand-off views and the full `signoff run` have not
been run yet, so no timing, power, IR-drop, DRC or LVS figure below is a
sign-off figure. Every figure names the run that made it; runs are listed
in `runs/README.rst`.

The following table gives the targets against the measured results.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Lookups per cycle, eight lanes on eight slices | at least 8 | 8.000 | bench `workload`, COMMIT_BENCH |
| Largest uncontended lookup latency | at most 13 cycles | 10 | every bench run, COMMIT_BENCH |
| Grants on released extents | 0 | 0 | every bench run, COMMIT_BENCH |
| Slice placed setup WNS at SS, grade, OCV | at least -47 ps (placement target) | SLICE_WNS | `elm_slice_place_2`, SLICE_COMMIT |
| Top placed setup WNS at SS, grade, OCV | at least -47 ps (placement target) | TOP_WNS | `birzai_elm_place_1`, TOP_COMMIT |
| Slice cells (synthesis) | about 21,000 (locked 42,000) | SLICE_CELLS | SLICE_COMMIT |
| Top's own cells (synthesis) | about 16,000 (locked 32,000) | TOP_CELLS | TOP_COMMIT |
| SLVT share | at most 35% | SLVT | placement runs |
| Worst update, slice closed to lookups | at most 2,048 cycles | 1,230 | slice smoke run, elm_update_engine |
| Setup and hold slack, every mode and corner, routed | 0 | not run | |
| Insertion delay, skew, clock slew | 350/600 ps, 80/100 ps, 60 ps | not run | |
| Static IR drop | 0.5% slice, 1.5% top | not run | |
| DRC, LVS | clean | not run | |

## Open items

OPEN_ITEMS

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
| `runs/README.rst` | the table of flow runs and their records |
