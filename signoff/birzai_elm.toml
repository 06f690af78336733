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
# The scan ports are timed in func mode so that no port is left without a
# budget. Each input feeds a slice's chain across the die, and each output
# leaves from its chain's last top flop, wherever the chain ends. Neither
# carries data in func mode, so both take a nominal 0.1 ns.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]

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
from   = ["u_ring_head.u_access.acknowledge_reg", "u_ring_head.u_access.request_reg"]
reason = "request and acknowledge of the register access handshake, each through two flops"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
reason = "the reset pins, asynchronous, each into its own reset synchroniser"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n_sync_reg"]
reason = "the core reset, seen by the ring side through two flops so that an access cut short ends with an error"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_head.reg_address[*]_reg", "u_ring_head.reg_write_reg", "u_ring_head.reg_wdata[*]_reg"]
reason = "access fields held from start until done, read by the core side only while the synchronised request is high"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_head.u_access.held_rdata[*]_reg", "u_ring_head.u_access.held_error_reg"]
reason = "read data and error held from the core side's access, taken by the ring side only once the acknowledge is seen"
