# ----------------------------------------------------------------------
# corregidor_mhe_1250_power.toml    Sign-off of the grade's power base
# ----------------------------------------------------------------------

# Release 1.3's function with clock gates added for power, laid out
# again with the spare plan (make RELEASE=1.4)
include = ["signoff/corregidor_mhe_1250.limits.toml", "signoff/corregidor_mhe_common.toml",
           "signoff/corregidor_mhe_slot_supply.toml"]
name    = "corregidor_mhe_1250-power"
design  = "build/power/design.json"

[vars]
results = "build/power1250/results/asap7/corregidor_mhe/base"
layout  = "8_recover"

[files]
synth = "build/power1250/synth/corregidor_mhe.v"
def   = "$results/$layout.def"
gds   = "$results/$layout.gds"

# ======================================================================
# Goals of the release
# ======================================================================

# Logic power at the workload, at most 90% of release 1.3's job-start
# database (run 017: 69.210 mW less 38.810 mW of macro estimate). The
# macros' figure is a typical-only estimate, so it is left out.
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

# The base takes the slot of the 1.125 GHz grade as release 1.2 does
[frozen]
start  = "build/flow/results/asap7/corregidor_mhe/base/8_recover.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "The 1.25 GHz grade takes the same slot in the accelerator as the 1.125 GHz grade, so that either drops into each of the 24 slots."

# ======================================================================
# Crossings
# ======================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.config_size"]
reason = "CONFIG crosses into clk as four bits through u_size_sync. While RUN is high the ring accepts only a write of the size it holds, which changes no bit, and the core takes the size only at the synchronized rising edge of RUN, so the bits are stable when read."
