# ============================================================================
# pdn.tcl : power grid stage
# ============================================================================

source flow/open.tcl
read_db $out/2_1_floorplan.odb

source flow/${design}_pdn.tcl

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $out/2_2_pdn.odb
