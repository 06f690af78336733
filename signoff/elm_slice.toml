# ============================================================================
# elm_slice.toml : sign-off configuration of the hardened slice
# ============================================================================
include = "signoff/elm_slice.limits.toml"
design = "designs/elm_slice.json"

[files]
synth = "build/elm_slice/1_synth.v"
odb   = "build/elm_slice/6_final.odb"
gds   = "build/elm_slice/6_final.gds"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/elm_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/elm_slice_shift.sdc"]

# ============================================================================
# Memories
# ============================================================================
[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]
