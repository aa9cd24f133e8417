# ----------------------------------------------------------------------
# corregidor_mhe_1250.toml    Sign-off of the 1.25 GHz grade
# ----------------------------------------------------------------------

# Release 1.1's RTL, synthesized and laid out again with clk at 800 ps
# (make RELEASE=1.2), in the outline, pins and grid of the 1.125 GHz
# grade
include = ["signoff/corregidor_mhe_1250.limits.toml", "signoff/corregidor_mhe_common.toml",
           "signoff/corregidor_mhe_slot_supply.toml"]
name    = "corregidor_mhe_1250"
design  = "build/broadcast/design.json"

[vars]
results = "build/grade1250/results/asap7/corregidor_mhe/base"
layout  = "8_recover"

[files]
synth = "build/grade1250/synth/corregidor_mhe.v"
def   = "$results/$layout.def"
gds   = "$results/$layout.gds"

# ======================================================================
# Modes
# ======================================================================

# The constraints of the 1.125 GHz grade with the core clock's period
# given: it sets clk and the one-period bounds of the crossings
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

# The workload run takes clk at the grade's period, not the 0.889 ns of
# the design description that it shares with release 1.1
[power]
workload = "test=workload +period_ns=0.8"

# ======================================================================
# Slot
# ======================================================================

# The grade drops into the 1.125 GHz grade's slot: its ports, pins, pin
# order and outline are those of the signed-off 1.0 database. The cells
# and wires are its own.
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
