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

# ============================================================================
# Port budgets of the slice
# ============================================================================
# The lookup and update ports are driven by spine registers at the top and
# the slice's outputs come from flops, so 600 ps of the 943 ps period stays
# outside the slice in each direction (the specification, port budgets).
[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# ============================================================================
# Scan added by the flow
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are added at placement, and the RTL ties the scan outputs"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from ring_clk to core_clk flops"

# ============================================================================
# Crossings between core_clk and ring_clk
# ============================================================================
[[crossing]]
scheme = "synchroniser"
from   = ["u_slice_ring.u_ring_access.acknowledge_reg", "u_slice_ring.u_ring_access.request_reg"]
reason = "request and acknowledge of the register access handshake, each through two flops"

[[crossing]]
scheme = "reset"
from   = ["core_rst_reg"]
reason = "the core reset, seen by the ring side through two flops so that an access cut short ends with an error"

[[crossing]]
scheme = "qualified"
from   = ["u_slice_ring.reg_address[*]_reg", "u_slice_ring.reg_write_reg", "u_slice_ring.reg_wdata[*]_reg"]
reason = "access fields held from start until done, read by the core side only while the synchronised request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_slice_ring.u_ring_access.held_rdata[*]_reg", "u_slice_ring.u_ring_access.held_error_reg"]
reason = "read data and error held from the core side's access, taken by the ring side only once the acknowledge is seen"
