# ----------------------------------------------------------------------
# corregidor_mhe_1250_ready.toml    Sign-off of the mended power base
# ----------------------------------------------------------------------

# Release 1.4's function and clock gates, with an input port ready that
# counts only a word taken, laid out as release 1.4 in the 1.0 slot
# (make RELEASE=1.7)
include = ["signoff/corregidor_mhe_1250.limits.toml", "signoff/corregidor_mhe_common.toml",
           "signoff/corregidor_mhe_slot_supply.toml"]
name    = "corregidor_mhe_1250-ready"
design  = "build/din_ready/design.json"

[vars]
results = "build/ready1250/results/asap7/corregidor_mhe/base"
layout  = "8_recover"

[files]
synth = "build/ready1250/synth/corregidor_mhe.v"
def   = "$results/$layout.def"
gds   = "$results/$layout.gds"

# ======================================================================
# Goals of the release
# ======================================================================

# Release 1.4's goals. Logic power at the workload, at most 90% of
# release 1.3's job-start database (run 017: 69.210 mW less 38.810 mW of
# macro estimate). The macros' figure is a typical-only estimate, so it
# is left out.
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 27.36

# Throughput held at release 1.3's measured 605 cycles a compression on
# four lanes, so that a slower build can't read lower power for the
# same work
[[goal]]
figure = "release_lane_cycles_per_compression"
value  = "bench_cycles_per_compression * bench_lanes"
max    = 2420
# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/corregidor_mhe_func.sdc"]
vars = { CLK_PERIOD_PS = "800" }

[[mode]]
name = "shift"
sdc  = ["constraints/corregidor_mhe_shift.sdc"]
vars = { CLK_PERIOD_PS = "800" }

# ======================================================================
# Power
# ======================================================================

[power]
workload = "test=workload +period_ns=0.8"

# ======================================================================
# Slot
# ======================================================================

# The mended base replaces releases 1.0 to 1.4 in the slot of the
# 1.125 GHz grade
[frozen]
start  = "build/flow/results/asap7/corregidor_mhe/base/8_recover.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "Release 1.7 replaces releases 1.0 to 1.4 in the accelerator's 24 slots of the 1.125 GHz grade's outline, so it keeps their ports, pins, pin order and outline."

# ======================================================================
# Crossings
# ======================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.config_size"]
reason = "CONFIG crosses into clk as four bits through u_size_sync. While RUN is high the ring accepts only a write of the size it holds, which changes no bit, and the core takes the size only at the synchronized rising edge of RUN, so the bits are stable when read."
