# ============================================================================
# elm_slice.tcl : slice settings by flow stage
# ============================================================================

set top_module     elm_slice
set core_period    943

# ============================================================================
# Synthesis
# ============================================================================

set rtl_fallback   {rtl/common/*.sv rtl/slice/*.sv}
set rtl_exclude    {rtl/models/*}
set blackboxes     {}
set block_views    ""
set block_lefs     {}

# ============================================================================
# Constraints
# ============================================================================

set sdc_func       constraints/elm_slice_func.sdc
set sdc_shift      constraints/elm_slice_shift.sdc

# ============================================================================
# Floorplan
# ============================================================================

# The outline was fixed at RTL freeze, where 52% starting utilization at
# 1.2:1 gave it. A later netlist change no longer moves it.
set die_size       {113.94 95.31}
set core_margin    1.08
set macro_halo     2.16
set compare_channel 20.0
set long_edge_layer  M5
set short_edge_layer M4

# Pin groups in the R0 view: edge, then the span along it as fractions of
# the edge. The spine is to the north. Lookups come in over the tree flops,
# results leave next to them, the clocks enter in the middle, and the update
# engine takes the east half. The ring crosses the short edges west to east,
# between the RAM row and the spine.
set pin_groups {
    {lk_valid lk_data*}                       {top   0.06 0.30}
    {stall res_*}                             {top   0.30 0.44}
    {core_clk ring_clk core_rst_n ring_rst_n
     scan_en test_mode scan_in* scan_out*}    {top   0.45 0.55}
    {su_* sd_*}                               {top   0.56 0.94}
    {ring_in_*}                               {left  0.58 0.96}
    {ring_out_*}                              {right 0.58 0.96}
}

# One third of the M6 tracks is kept for the top, as bands spread evenly
# over the height between the supply strap pairs.
set m6_bands       6
set m6_reserved    [expr {1.0 / 3.0}]

# ============================================================================
# Power grid
# ============================================================================

set rail_pitch     0.54
set m5_strap_pitch 5.40

# ============================================================================
# Placement
# ============================================================================

set place_density  0.62
set signal_layers  {M2 M6}
set clock_layers   {M5 M6}

# ============================================================================
# Clock tree
# ============================================================================

set clock_root_buffer      BUFx16f_ASAP7_75t_L
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size     20
set clock_cluster_diameter 40
# A row's top key bits are placed away from the rest of the row, and the
# tree builder hangs them on one of the row gate's leaves, which then spread
# over 45 to 72 um. The routed leaf of g_row[52] reached 103 ps at its far
# clock pins (record elm_slice_clock_4), so leaves are held to the cluster
# diameter.
set clock_leaf_span        40
# Routed setup came out 15 ps below the global route's (-0.7 to -15.4 ps at
# SS), so repair aims 25 ps above it.
set setup_margin           25
set hold_margin            12

# ============================================================================
# Routing
# ============================================================================

# At 0.25 to 0.30 the global router was still removing overflow after 20
# minutes. At 0.10 it finished in half a minute with none, and 25% usage.
set route_adjustments  {M2 0.10 M3 0.10 M4 0.10 M5 0.10 M6 0.10}
set fill_masters       {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L
                        DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L
                        FILLERxp5_ASAP7_75t_L}

# ============================================================================
# Scan
# ============================================================================

set scan_chains      2
set scan_enable      scan_en
set scan_main_clock  core_clk
set scan_strip       5.4
set sync_first_stage {*sync*.meta*}
