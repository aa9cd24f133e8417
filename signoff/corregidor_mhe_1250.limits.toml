# ----------------------------------------------------------------------
# corregidor_mhe_1250.limits.toml    Specification limits of the hash
#                                    block's 1.25 GHz speed grade
# ----------------------------------------------------------------------

# The speed grade is the block of release 1.1 closed with the core clock
# at 1.25 GHz (800 ps) at SS, 0.63 V, 100 C. Everything else is held as
# in the 1.125 GHz grade: the ring and scan clocks, the uncertainties,
# the port delays (the digest fabric's delays are wire delays across the
# die, so they stay absolute), the layers, size, throughput in cycles
# and the outline, so that the grade drops into the same slot. The
# macros' assumed power rises with the clock.

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power assumed by the specification, scaled with the clock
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

# Throughput on back-to-back 256-leaf subtrees
[[goal]]
figure = "lane_cycles_per_compression"
value  = "bench_cycles_per_compression * bench_lanes"
max    = 2460

# Outline of the 1.125 GHz grade, kept: 48% starting utilization, 1.6:1
[[goal]]
figure = "die_area_um2"
max    = 31175

[[goal]]
figure = "die_width_um"
min    = 223.32
max    = 223.34

[[goal]]
figure = "die_height_um"
min    = 139.58
max    = 139.60

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.59
max    = 1.61
