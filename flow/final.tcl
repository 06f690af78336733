# ============================================================================
# final.tcl : fill, final database and parasitics
# ============================================================================

set ::flow_corners     {slow fast}
set ::clock_tree_built 1
source flow/open.tcl
read_db $out/5_3_eco.odb

set block [ord::get_db_block]

# ============================================================================
# Fill
# ============================================================================

# The rows hold cells of all three thresholds, and the filler of a gap must
# match its implant (DPL-0050), so each fill master comes in every flavour.
set fill_cells {}
foreach master $fill_masters {
    regsub {_[A-Z]+$} $master {} base
    foreach flavour {L R SL} {
        if {[[ord::get_db] findMaster ${base}_$flavour] ne "NULL"} {
            lappend fill_cells ${base}_$flavour
        }
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ============================================================================
# Final database
# ============================================================================

# Extraction drops the router's patches from the database, so the database
# and DEF are written first.
write_db $out/6_final.odb
write_def $out/6_final.def
write_verilog -remove_cells [concat $fill_cells $tap_master] $out/6_final.v

# ============================================================================
# Parasitics
# ============================================================================

# Each corner is then timed in a session of its own (corner_timing.tcl)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef
