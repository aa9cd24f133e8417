# ----------------------------------------------------------------------
# corregidor_mhe_compact_1333.limits.toml    Specification limits of the
#                                            1.333 GHz grade in the
#                                            compact slot
# ----------------------------------------------------------------------

# The grade runs clk at 750 ps in the compact slot, whose die width and
# height it holds exactly so that it drops into the same hash row. Ring
# clock, scan shift, uncertainties, port delays, layers and the cell
# ceiling are the 1.25 GHz grade's. The port delays stay absolute, since
# they are the fabric's wire delays across the die. The macros' assumed
# power scales with the clock from 2.0 and 1.0 mW at 1.125 GHz.

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Macro power assumed by the specification at 1.333 GHz
[power]
macro_mw.fakeram_256x128   = 2.37
macro_mw.fakeregfile_64x64 = 1.19

# ======================================================================
# Clocks
# ======================================================================

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.750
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

# Outline of the compact slot, held: 183.392 x 114.480 um
[[goal]]
figure = "die_area_um2"
max    = 20995

[[goal]]
figure = "die_width_um"
min    = 183.38
max    = 183.40

[[goal]]
figure = "die_height_um"
min    = 114.47
max    = 114.49

[[goal]]
figure = "die_aspect"
value  = "die_width_um / die_height_um"
min    = 1.59
max    = 1.61
