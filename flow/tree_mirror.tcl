# ============================================================================
# tree_mirror.tcl : cell mirroring and tree stage timing
# ============================================================================

set ::flow_corners     {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
source flow/timing.tcl
read_db $out/4_1_tree.odb

# ============================================================================
# Mirroring
# ============================================================================

# optimize_mirroring settles a tie between two cells (a buffer driving the
# one in the row above) in the order in which it meets them in memory.
# After the tree stage's threaded repair that order changed from run to
# run, and two runs of one commit mirrored different cells of such pairs.
# On a database just read from its file the order follows the file, and
# the result repeats (record repeat_1).
optimize_mirroring
check_placement -verbose

# ============================================================================
# Tree timing
# ============================================================================

read_constraints $sdc_func
estimate_wires
estimate_parasitics -placement
report_stage "tree" $out/reports/4_cts_timing.txt

write_db $out/4_cts.odb
