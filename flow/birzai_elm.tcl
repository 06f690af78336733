# ============================================================================
# birzai_elm.tcl : top-level settings by flow stage
# ============================================================================

set top_module     birzai_elm
set core_period    943

# ============================================================================
# Synthesis
# ============================================================================

# The slices are hardened blocks, read as black boxes from their views.
set rtl_fallback   {rtl/common/*.sv rtl/top/*.sv}
set rtl_exclude    {rtl/models/* rtl/slice/*}
set keep_port_registers 1
set slice_master   elm_slice
set block_views    build/elm_slice/views/elm_slice_%s.lib
set blackboxes     [list [format $block_views slow]]
set block_lefs     {build/elm_slice/views/elm_slice.lef}

# ============================================================================
# Constraints
# ============================================================================

set sdc_func       constraints/birzai_elm_func.sdc
set sdc_shift      constraints/birzai_elm_shift.sdc

# ============================================================================
# Floorplan
# ============================================================================

# Two rows of four slices beside the spine. The outline was fixed at RTL
# freeze, from four slices and three channels across at 1.75:1, and what
# the two slice rows leave of its height is the spine.
set die_size       {503.77 287.82}
set core_margin    1.08
set die_margin     6.0
set slice_channel  12.0
set macro_halo     2.16
set long_edge_layer  M5
set short_edge_layer M4

# Pin groups of the placer: edge, then the span along it as fractions of
# the edge. The update port, ring and test pins rise from the south through
# the centre channel.
set pin_groups {
    {upd_*}                                   {bottom 0.38 0.48}
    {ring_in_* ring_out_*}                    {bottom 0.52 0.58}
    {scan_* test_mode}                        {bottom 0.58 0.62}
}

# Lane groups, placed by the floorplan script over the height of the spine
# in lane order from its south end, half the pins of a group on each layer
set lane_pin_groups {
    {req_* rsp_*}  {left  {M4 M6}}
    {cpl_*}        {right {M4 M6}}
}

# Clock and reset pins from west to east, core_clk at the middle of the
# south edge under the centre channel
set centre_pins       {ring_rst_n ring_clk core_clk core_rst_n}
set centre_pin_tracks 4
set clock_pin_layer   M5

# ============================================================================
# Power grid
# ============================================================================

set rail_pitch       0.54
set m5_strap_pitch   10.8
set m6_strap_pitch   10.8
set m6_strap_offset  0.513
set m6_strap_width   0.288
set m6_strap_spacing 0.096

# ============================================================================
# Placement
# ============================================================================

set place_density  0.45
set signal_layers  {M2 M7}
set clock_layers   {M6 M7}

# ============================================================================
# Clock tree
# ============================================================================

set clock_root_buffer      BUFx16f_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size     20
set clock_cluster_diameter 50
# On the first tree the gated drain counters arrived at 512 to 595 ps and
# the ungated lane registers at 487 to 537 ps.
set clock_balance_levels   1
# Tap wires to the slice clock pins run up to 320 um. With a BUFx12f every
# 60 um they came to 0.55 ps/um at SS (clkbuf_tap_14_1 to clkbuf_tap_14_2,
# 39.6 ps over 71 um), against the 0.1 that a RAM pin's short wire takes.
set clock_wire_delay       0.55
# The far slices reach their clock pins late from any tap behind the tree
# builder's delay buffers, so the buffers of the trunk ahead of them are
# taps as well.
set clock_tap_names        {^(clkbuf|delaybuf|wire)}
# Leaf nets route partly on M2 to M4, where the estimate takes clock-layer
# wire. Split at 50 ps on estimates, ten register clock pins still reached
# 60.1 to 70.8 ps at global route (record birzai_elm_cts_2), so the limit
# is set a little below 50 x 60 / 70.8 = 42 ps.
set clock_net_slew         40
# Tree buffers over twice this from a cluster of their tree loads move to
# within it (clock_tree.tcl); the routed top had twelve BUFx12f inputs in a
# 2 um box 37 um from their driver, at up to 63.7 ps (record
# birzai_elm_route_6).
set clock_cluster_reach    5
# The clock gates that synthesis maps to ICGx1 are sized up where their
# output nets are over that limit (clock_tree.tcl).
set clock_gate_masters     {ICGx2 ICGx3 ICGx4 ICGx5}
# The first tree spread the spine's registers from 218 to 513 ps, so early
# leaves are delayed to the latest twentieth (clock_tree.tcl). The small
# repeaters of the tree builder's repair took the far slices' taps to
# 1 ps/um, so the taps get large ones at a fixed spacing.
set clock_equalize         1
set clock_tolerance        15.0
set clock_tap_spacing      60
# The slice's shift repair takes its ring clock pin up to 33 ps after its
# core clock pin, never before it. The window keeps 2 ps from either end
# for the move from placement estimates to routes.
set clock_pair_window      {2 31}
# With BUFx8 leaves, 72 register clock pins were over 60 ps at SS.
set clock_leaf_buffer      BUFx12f_ASAP7_75t_L
# A trunk with a pin in a gcell that the M6 or M7 straps leave short of
# tracks is laid on M4 and M5. Routed alone, 7 trunks still left the pair
# with a bar of 5 of the 9 tracks of a gcell, and 4 with a bar of 7
# (record birzai_elm_clock_1).
set clock_strap_tracks     7
# Routed setup came out 10 ps below the global route's (-12.9 to -22.6 ps
# at SS), so repair aims 15 ps above it.
set setup_margin           15
set hold_margin            12

# ============================================================================
# Routing
# ============================================================================

set route_adjustments  {M2 0.10 M3 0.10 M4 0.10 M5 0.10 M6 0.10 M7 0.10}
# Detailed routing made 18 data nets slower than their global routes, by up
# to 1.51 times (place40664/A: 67.8 ps on the global route, 102.4 ps routed
# with the driver swapped to SLVT, record birzai_elm_route_4). The func
# repair on the final global routes therefore counts misses against 72 ps,
# and its 20% margin repairs to 57.6 ps, which 1.51 times keeps under 90.
set route_slew_limit   72
# With 5 iterations a round the placed top kept 484 overflowed tiles: five
# nets from the south pins to the spine crossed a slice on M7. With 40 the
# router took them round through the centre channel and ended in 70 s
# without overflow.
set congestion_iterations 40
set incremental_repair     0
set fill_masters       {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
                        DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L
                        FILLERxp5_ASAP7_75t_L}

# ============================================================================
# Scan
# ============================================================================

set scan_chains      8
set scan_enable      scan_en
set scan_main_clock  core_clk
set scan_strip       10.8
set sync_first_stage {*sync*.meta*}
