# ----------------------------------------------------------------------
# corregidor_mhe_compact.toml    Sign-off of the compact slot
# ----------------------------------------------------------------------

# Release 1.4's function and clock gates laid out afresh in the compact
# slot (make RELEASE=1.5)
include = ["signoff/corregidor_mhe_compact.limits.toml", "signoff/corregidor_mhe_common.toml",
           "signoff/corregidor_mhe_compact_supply.toml"]
name    = "corregidor_mhe_compact"
design  = "build/power/design.json"

[vars]
results = "build/compact/results/asap7/corregidor_mhe/base"
layout  = "8_recover"

[files]
synth = "build/power1250/synth/corregidor_mhe.v"
def   = "$results/$layout.def"
gds   = "$results/$layout.gds"

# ======================================================================
# Goals of the release
# ======================================================================

# Logic power at the workload, at most release 1.4's (run 022: 25.43 mW).
# The macros' figure is a typical-only estimate, so it is left out.
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 25.43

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

# The compact slot keeps release 1.4's ports and the order of its pins
# along each edge. Pin shapes and the outline change with the slot, so
# the floorplan check holds them.
[frozen]
start  = "build/power1250/results/asap7/corregidor_mhe/base/8_recover.def"
keep   = ["ports", "pin_order"]
reason = "The hash row laid out for the compact slot connects to the same ports in the same order along each edge as release 1.4's."

# ======================================================================
# Crossings
# ======================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.config_size"]
reason = "CONFIG crosses into clk as four bits through u_size_sync. While RUN is high the ring accepts only a write of the size it holds, which changes no bit, and the core takes the size only at the synchronized rising edge of RUN, so the bits are stable when read."
