# ============================================================================
# birzai_elm_eco.tcl : top settings of the ECO stage
# ============================================================================

# The ECO's hold buffers at the south update pins were legalized far from
# them on the routed top and took setup from -22.6 to -387.5 ps at SS
# (record birzai_elm_route_2), so the top keeps its routed database.
set eco_repair_enable 0
