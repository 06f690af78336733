.. ===========================================================================
.. integration.rst : notes for chip integration
.. ===========================================================================

=============================
Birzai-ELM integration notes
=============================

Birzai-ELM is delivered as one hard block, ``birzai_elm``, of 504 x 288 um
on ASAP7. It contains eight copies of the hardened slice ``elm_slice`` and
the top logic in a central spine. The ports, fields and ordering rules are
given in the interface specification, and the design, floorplan and
budgets in the specification. These notes give what a chip integrator
needs beyond them.

1 Hand-off views
================

The Makefile builds all views from a clean checkout. The following table
lists them.

======================  =====  ================================
View                    Level  Notes
======================  =====  ================================
GDS                     both   slice GDS merged into the top's
abstract (LEF)          slice  M6 bands left open for the top
timing model (Liberty)  slice  one file per corner (SS, TT, FF)
netlist                 both   final, with scan chains
parasitics (SPEF)       both   one file per corner
constraints (SDC)       both   one file per mode (func, shift)
grade set-up script     both   ``constraints/grade.tcl``
======================  =====  ================================

Each SDC reads ``constraints/grade.tcl``, which sets the derates, the
transition limits and the clock uncertainty of the long-life grade. A
chip-level timing run must read it too. The slice timing model leaves out
the paths inside the slice, so the reference for the top is a flat run
with the slice netlists and SPEF. Figures that rest on the RAMs'
typical-only views are estimates.

2 Clocks and resets
===================

The following table gives the clocks. Both enter on the south edge.

============  ======  =======================================
Clock         Period  Rule
============  ======  =======================================
``core_clk``  943 ps  insertion delay 600 ps to the registers
``ring_clk``  4.0 ns  asynchronous to ``core_clk``
============  ======  =======================================

In shift mode both clock ports must be driven from one tester clock of
10 ns. Both clocks must run during a reset. The resets are asynchronous at
the pins, and their minimum lengths are given in the interface
specification (section 1.2).

A core reset alone discards the lookups and updates in flight without a
response. The requesters and the memory controller must therefore be reset
with the core domain, or be idle, because the block cannot tell a
completion of a grant from before the reset from a later one. A ring reset
alone leaves the core domain running.

The response lanes have no ready. A requester must reserve room for a
response before it sends the request.

3 Ports
=======

Port delays count from the mean clock arrival at the port registers. All
ports are constrained with a ``BUFx4_ASAP7_75t_R`` driver and a 4 fF
load. The following table gives the external delay allowed to the chip on each
group, with the pin edge.

===============================  =====  =====  ======  ======
Group                            Edge   Pins   Clock   Delay
===============================  =====  =====  ======  ======
request and response lanes       west   600    core    420 ps
completions                      east   68     core    380 ps
update port and update response  south  164    core    330 ps
register ring                    south  96     ring    2.0 ns
clocks and resets                south  4
scan                             south  18     tester  3.0 ns
===============================  =====  =====  ======  ======

West and east pins are on M4 and M6, and south pins on M5. The west pins
are gathered at the spine, in the middle 86 um of the west edge.

4 Power
=======

The block has one supply, ``VDD`` with ``VSS``. Signals are routed on M1 to
M7, and M8 and M9 carry a power mesh whose M9 straps are the block's
supply pins. No tracks over the block are left for chip routing.

The block's static IR drop is at most 2% per rail, measured from its M9
pins, of which 0.5% is inside a slice and 1.5% in the top grid. The drop
of the chip grid up to those pins is outside this budget. The analysis
counts 6 mW for each ``fakeram7_64x256`` and 4 mW for each
``fakeram_256x64``, 112 mW for the 24 RAMs.

5 Scan
======

The block has full scan with eight chains, on ``scan_in[7:0]`` and
``scan_out[7:0]``. Chain i passes through the top's own flops of that
chain and through the two chains of slice i. Shift runs at 100 MHz with
``scan_en`` and ``test_mode`` both 1. Clock gates take
``test_mode | scan_en`` as their test enable, and the chains cross between
the clock domains through lockup latches. RAM contents are neither
scanned nor reset.

6 Known limits
==============

* An update closes its slice to lookups for up to 2,048 ``core_clk``
  cycles, so lookups of the hosts of that slice wait meanwhile.
* Eight lookups a cycle are reached only when the eight lane heads target
  different slices. The slice of a host is fixed by its SPID.
* Allocation stops while 65,408 or more grants of the current generation
  are outstanding, so a memory controller that withholds completions
  stalls all lanes.
* A completion of a generation that is not live, or with a count above
  its counter, is dropped and flagged in the top error register.
* The RAM timing, and the critical path through it, rest on typical-only
  views and are estimates.
* The sign-off state of the block is given in the README.
