# ----------------------------------------------------------------------
# corregidor_mhe_compact.limits.toml    Specification limits of the
#                                       hash block in the compact slot
# ----------------------------------------------------------------------

# The compact slot is the 1.25 GHz grade's power base (release 1.4's
# function and clock gates) laid out in a smaller outline for a hash row
# drawn anew. Clocks, modes, uncertainties, port delays, layers, the
# cell ceiling and the macros' assumed power are the grade's. The
# outline shrinks to at most 26,000 um2 of die, 83% of the 1.125 GHz
# slot's, at the same 1.6:1 shape. Throughput is held in cycles per
# compression on four lanes, since lane cycles per compression barely
# move with the lane count.

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power assumed by the specification at 1.25 GHz
[power]
macro_mw.fakeram_256x128   = 2.22
macro_mw.fakeregfile_64x64 = 1.11

# ======================================================================
# Clocks
# ======================================================================

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.800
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

# Throughput on back-to-back 256-leaf subtrees, four lanes
[[goal]]
figure = "bench_cycles_per_compression"
max    = 605

[[goal]]
figure = "bench_lanes"
min    = 4
max    = 4

# Outline: at most 83% of the 1.125 GHz slot's 31,174 um2, 1.6:1
[[goal]]
figure = "die_area_um2"
max    = 26000

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.59
max    = 1.61
