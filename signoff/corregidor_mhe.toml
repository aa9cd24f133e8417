# ----------------------------------------------------------------------
# corregidor_mhe.toml    Sign-off configuration of the hash block
# ----------------------------------------------------------------------

include = ["signoff/corregidor_mhe.limits.toml", "signoff/corregidor_mhe_common.toml",
           "signoff/corregidor_mhe_slot_supply.toml"]
design  = "design.json"

[vars]
results = "build/flow/results/asap7/corregidor_mhe/base"
layout  = "8_recover"

[files]
synth = "build/flow/synth/corregidor_mhe.v"
def   = "$results/$layout.def"
gds   = "$results/$layout.gds"

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/corregidor_mhe_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/corregidor_mhe_shift.sdc"]

# ======================================================================
# Crossings
# ======================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.config_size"]
reason = "CONFIG crosses into clk as four bits through u_size_sync. The ring accepts a change only while RUN is low, and the core takes the size only at the synchronized rising edge of RUN, so the bits are stable when read."
