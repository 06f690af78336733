# ============================================================================
# corner_timing.tcl : extracted timing at one corner
# ============================================================================

# The SDC takes each port budget from the register nearest the mean clock
# arrival, and with both corners loaded that is the register nearest at
# both together. Sign-off times each corner in a session of its own, and
# so does the final reading here. On the slice the two-corner session took
# a register 3.6 ps later at SS and read -3.1 ps of setup, where this
# reading and sign-off give +0.5 ps (record elm_slice_timing_1).
set ::flow_corner      $::env(FLOW_CORNER)
set ::flow_corners     [list $::flow_corner]
set ::clock_tree_built 1
source flow/open.tcl
source flow/timing.tcl

set database $::env(TIMING_DATABASE)
set spef     $::env(TIMING_SPEF)
set name     $::env(TIMING_NAME)
read_db $out/$database.odb
read_spef -corner $::flow_corner $out/$spef.spef
read_constraints $sdc_func

# A load that the SDC sets after the parasitics is timed with the old one
# until they are read again.
read_spef -corner $::flow_corner $out/$spef.spef

report_stage $name $out/reports/${database}_timing_$::flow_corner.txt
