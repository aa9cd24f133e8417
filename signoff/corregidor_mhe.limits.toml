# ----------------------------------------------------------------------
# corregidor_mhe.limits.toml    Specification limits of the hash block
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power assumed by the specification
[power]
macro_mw.fakeram_256x128   = 2.0
macro_mw.fakeregfile_64x64 = 1.0

# ======================================================================
# Clocks
# ======================================================================

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["ring_clk"]
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.027]

# ======================================================================
# Ports
# ======================================================================

# Digest input
[[timing.port]]
name      = ["din_*"]
modes     = ["func"]
input_ns  = [0.0, 0.445]
output_ns = [0.0, 0.445]

# Digest output
[[timing.port]]
name      = ["dout_*"]
modes     = ["func"]
input_ns  = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Register ring
[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["func"]
input_ns  = [0.0, 1.8]
output_ns = [0.0, 1.8]

# Scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ======================================================================
# Goals
# ======================================================================

# Throughput on back-to-back 256-leaf subtrees
[[goal]]
figure = "lane_cycles_per_compression"
value  = "bench_cycles_per_compression * bench_lanes"
max    = 2460

# Outline of the frozen RTL: 48% starting utilization, 1.6:1
[[goal]]
figure = "die_area_um2"
max    = 31175

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.59
max    = 1.61
