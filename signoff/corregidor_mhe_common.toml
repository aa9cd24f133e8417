# ----------------------------------------------------------------------
# corregidor_mhe_common.toml    Sign-off settings shared by the grades
# ----------------------------------------------------------------------

# ======================================================================
# Ports
# ======================================================================

# Scan ports carry no functional data. In the functional mode they take
# the budgets of the digest port on their edge, or of the ring.
[[timing.port]]
name      = ["scan_in[15]", "scan_out[15]"]
modes     = ["func"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name      = ["scan_in*"]
modes     = ["func"]
input_ns  = [0.0, 0.445]

[[timing.port]]
name      = ["scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.355]

# ======================================================================
# Macros
# ======================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops and chains are put in by the layout flow after synthesis. The RTL ties the scan outputs low and leaves the scan inputs open."

# ======================================================================
# Crossings
# ======================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "The core reset comes from outside, asynchronous to clk. It enters only the two-flop synchronizer u_core_rst_sync, which samples both edges."

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
modes  = ["func"]
reason = "The ring reset comes from outside, asynchronous to both clocks. It enters only the synchronizers u_ring_rst_sync (ring_clk) and u_ring_rst_core_sync (clk)."

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.run"]
reason = "RUN crosses from ring_clk into clk as one bit through u_run_sync."

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.subtree_gray"]
reason = "SUBTREES crosses into ring_clk as sixteen bits through u_subtree_sync. It is Gray coded, so one bit changes per step."

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.busy_flag"]
reason = "BUSY crosses into ring_clk as one bit through u_busy_sync."

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.error_toggle"]
reason = "The range and pad error toggles cross into ring_clk through u_error_sync. Each toggle changes at most once in 16 clk cycles."
