# ----------------------------------------------------------------------
# corregidor_mhe_1250_spares.toml    Sign-off of the grade's spare-cell base
# ----------------------------------------------------------------------

# Release 1.2's grade with spare islands, laid out again (make
# RELEASE=1.3). The function is release 1.1's.
include = ["signoff/corregidor_mhe_1250.limits.toml", "signoff/corregidor_mhe_common.toml",
           "signoff/corregidor_mhe_slot_supply.toml"]
name    = "corregidor_mhe_1250-spares"
design  = "build/broadcast/design.json"

[vars]
results = "build/spares1250/results/asap7/corregidor_mhe/base"
layout  = "8_recover"

[files]
synth = "build/grade1250/synth/corregidor_mhe.v"
def   = "$results/$layout.def"
gds   = "$results/$layout.gds"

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
