.. ============================================================================
.. elm_slice_route_1.rst : first slice clock tree and route
.. ============================================================================

==========================================
elm_slice route 1: RAM clocks and routing
==========================================

1 Result
========

The slice went from the placement of run 4 through the clock tree and
global route with make, on the flow's slow and fast corners together.
After repair at global route it missed setup at SS by 0.2 ps and met
hold at FF by 6.7 ps, with no routing overflow. Detailed routing was
still running when this record was written, at 3,049 router markers
after its second pass, so no routed, extracted or sign-off figure exists
yet.

2 Cause and fix
===============

**RAM clocks on the macro tree.** The first tree hung the node RAM on a
leaf above the clock gates, which the tree builder had built for the 64
gates, so the RAM was clocked at 69.5 ps against 261 ps at the flops,
and the hold skew reached 174 ps. The RAMs are now fed only from leaves
that drive flops and nothing else.

**Slew at the RAM clock pins.** Hung directly on such a leaf, the node
RAM's clock pin and its wire loaded the leaf beyond the limit, and its
flops with it:

.. code-block:: text

   117.998497 u_sram_node.u_ram/clk clknet_leaf_17_core_clk_regs
    97.870270 {u_update_engine.g_build[0].shifted_up[10]_reg/CLK} clknet_leaf_16_core_clk_regs

Each RAM clock pin now gets a BUFx12f of its own, placed at the pin and
fed from the leaf whose arrival suits it best. After that, no pin of the
tree was above 60 ps at SS (4,611 pins read).

**Global route that did not stop.** With the layer adjustments at 0.25
to 0.30, and with 50 or 10 extra iterations a round, the router kept
taking the tree's rule off clock nets and starting new rounds, and had
not finished after 90 iterations (about 4 s each). With 0.10 on every
layer, 5 iterations a round and congestion allowed, it finished in 36 s
with no overflow:

.. code-block:: text

   Total          1197095        298260           24.92%             0 /  0 /  0

3 Figures
=========

The following table gives the slice after each stage. Setup is at SS,
hold at FF, on estimated wires at the clock tree and on global routes
after it.

=============================  ===========  ==========  =========  ==========
Stage                          Setup WNS    Setup TNS   Hold WNS   Area
=============================  ===========  ==========  =========  ==========
placement, ideal clocks        +22.4 ps     0.0 ps      not run    6,100 um2
clock tree, before repair      -1.6 ps      -1.6 ps     -42.3 ps   6,243 um2
clock tree, after repair       -4.4 ps      -11.6 ps    +10.9 ps   6,520 um2
global route, before repair    -13.4 ps     -197.0 ps   -1.8 ps    6,520 um2
global route, after repair     -0.2 ps      -0.2 ps     +6.7 ps    6,529 um2
=============================  ===========  ==========  =========  ==========

Repair at global route inserted 28 buffers for 15 slew misses and 87
hold buffers, and swapped 33 cells to a faster threshold. At SS the
flops are clocked between 175 and 262 ps, and the RAMs at about 261 ps,
against the targets of 350 ps of insertion and 80 ps of skew.

4 Open
======

The skew at SS is about 86 ps, over the 80 ps target. After repair at
global route, 29 data pins were still over the 90 ps transition limit,
the worst a record RAM data input at 122 ps, which the ECO stage is
meant to repair. The clock gate enables (``u_icg/ENA``) are among them.
Hold was repaired in the functional mode only, so scan shift hold was
not checked. The router's markers after its first two passes were:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15080.
   [INFO DRT-0199]   Number of violations = 3049.
