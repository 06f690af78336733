# ============================================================================
# birzai_elm.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/birzai_elm.limits.toml"
design  = "design.json"

[files]
synth = "build/birzai_elm/1_synth.v"
odb   = "build/birzai_elm/6_final.odb"
gds   = "build/birzai_elm/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/birzai_elm_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/birzai_elm_shift.sdc"]

# ============================================================================
# Memories and the hardened slice
# ============================================================================
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name = "elm_slice"
lef  = "build/elm_slice/views/elm_slice.lef"
gds  = "build/elm_slice/6_final.gds"
lib  = { slow = "build/elm_slice/views/elm_slice_slow.lib", fast = "build/elm_slice/views/elm_slice_fast.lib", typical = "build/elm_slice/views/elm_slice_typical.lib" }

# ============================================================================
# Scan ports in functional mode
# ============================================================================
# The scan inputs and outputs are timed in func mode like the request lanes
# beside them on the south edge, so that no port is left without a budget.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.42]
output_ns = [0.0, 0.42]
