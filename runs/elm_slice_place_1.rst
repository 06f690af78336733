.. ============================================================================
.. elm_slice_place_1.rst : first slice placement with scan
.. ============================================================================

=====================================
elm_slice placement 1: scan and ties
=====================================

1 Result
========

The first placement of the slice RTL with scan chains failed placed timing
at SS by 111.5 ps and left constant nets far over the transition limit.
The functional paths were already within 1 ps of the period, so both
faults came from the flow and the constraints, not from the RTL.

2 Cause
=======

The two scan chains change clock domain at their lockup latches. With
``scan_en`` held at 0 the SI pins still carry a setup check, so the latch
output was timed against the other domain's clock with no common period:

.. code-block:: text

   [WARNING STA-1010] No common period was found between clocks core_clk and ring_clk.
   Startpoint: scan_lockup_1_1 (negative level-sensitive latch clocked by ring_clk)
   Endpoint: row_key[1545]_reg
                               -111.5   slack (VIOLATED)
   Startpoint: scan_lockup_1_0 (negative level-sensitive latch clocked by core_clk)
   Endpoint: ring_rst_reg (rising edge-triggered flip-flop clocked by ring_clk)
                               -106.2   slack (VIOLATED)

The test enable of the 64 clock gates (``test_mode | scan_en``), the scan
enable itself and the RAM write-data bits tied to 0 are constant under
case analysis in both modes. The resizer leaves constant nets alone, so
they kept their single driver:

.. code-block:: text

   u_tree_regs.g_row[26].u_clock_gate.u_icg/SE   90.00  409.74 -319.74 (VIOLATED)
   u_sram_node.u_ram/wd_in[245]                  90.00  158.01  -68.01 (VIOLATED)
   scan_out[1]                                   90.00  149.13  -59.13 (VIOLATED)

A first attempt to repair the tie nets stopped with ``[ERROR EST-0104]
inconsistent parasitics state``, because ``repair_tie_fanout`` ran after
the parasitics had been estimated.

3 Fix
=====

* The functional SDC gives the lockup latch outputs the crossing bound
  and no hold check, like the other core and ring crossings.
* The detailed placement stage lifts the case analysis on ``scan_en`` and
  ``test_mode``, repairs tie fanout, buffers the ports and runs
  ``repair_design``, then restores the case analysis before
  ``repair_timing``. Parasitics are estimated after the tie repair.
* Chains run out and back, so they end beside the scan pins.

4 Figures
=========

The following table compares the run with the one after the fix, both at
SS with the grade, OCV and uncertainty and ideal clocks.

=====================================  ============  ===========
Figure                                 Before        After
=====================================  ============  ===========
worst setup slack                      -111.5 ps     +1.4 ps
TNS                                    -219.3 ps     0.0 ps
worst transition on a constant net     409.7 ps      under 90 ps
SLVT cells                             1.2%          2.2%
=====================================  ============  ===========

Hold was not checked, because the clocks are ideal before the tree.
