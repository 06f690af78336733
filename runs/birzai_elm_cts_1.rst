.. ============================================================================
.. birzai_elm_cts_1.rst : first top clock trees on the placed slice views
.. ============================================================================

=============================================
birzai_elm clock tree 1: slices off the tree
=============================================

1 Result
========

The top's clock tree was built four times by ``flow/clock_tree.tcl`` on
the top placed in run 4 (``birzai_elm_place_4``), which reads the slice
views from slice placement. The trials were run by hand on that database
and not through make, to try the script before the routed slice existed.
The tree builder's own handling of the slices failed twice. The script
now takes every macro clock pin off the net before the tree is built and
feeds it afterwards from a buffer of its own. All figures rest on
estimated wires and the placed slice views, so they are estimates.

2 Cause and fix
===============

**Slices and clock gates on a macro tree.** The tree builder put the 8
slices and the 42 clock gates of the top on a macro tree of their own
and then balanced it against the register tree with delay buffers:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 50 sinks.
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 1176 delay buffers

The register latency came out between 1,854 and 4,944 ps. With
``-no_insertion_delay`` the balancing was gone, but the slices were
clustered onto register leaves. One leaf drove 769 fF, and the clock
reached ``u_slice3/core_clk`` with a slew of 5,069 ps.

**Slices on their own buffers.** Each slice clock pin is now taken off
the net before the tree is built, like the RAM clock pins in the slice.
After the tree, a BUFx12f is placed at the pin, and its input is hung on
the tree buffer whose arrival comes nearest the registers' mean less the
slice's internal insertion, which the slice's slow timing view gives.
The third trial looked for that tap only within 120 um and found none
on the small ring tree, so the distance now counts in the choice, and
``repair_clock_nets`` buffers the long tap wires.

3 Figures
=========

The following table gives the four trials before timing repair, setup
at SS and hold at FF.

=====  ====================================  ============  ============
Trial  Tree                                  Setup WNS     Hold WNS
=====  ====================================  ============  ============
1      slices and gates on a macro tree      -1,850.0 ps   -1,298.7 ps
2      as 1, ``-no_insertion_delay``         -1,496.2 ps   -1,646.3 ps
3      slices off the tree, taps in 120 um   stopped       stopped
4      slices off the tree, own buffers      -463.0 ps     -236.7 ps
=====  ====================================  ============  ============

In trial 4 the registers' mean arrival was about 485 ps, and the taps
chosen for the slices' core clock lay 337 to 357 ps down the tree.

4 Open
======

The misses of trial 4 come from the slice view written at placement,
whose ``core_clk`` pin carries the whole unbuffered clock net of the
slice (743 fF). Its buffer reached the pin with a slew of 952 ps:

.. code-block:: text

     1  743.2  951.8  385.0  758.9 ^ clkbuf_macro_0/Y (BUFx12f_ASAP7_75t_L)
               983.9  100.3  859.2 ^ u_slice0/core_clk (elm_slice)

The views of the routed slice present the input of the slice's root
buffer instead, so the trial was stopped there and not repaired.
