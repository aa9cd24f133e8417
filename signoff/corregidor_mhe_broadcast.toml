# ----------------------------------------------------------------------
# corregidor_mhe_broadcast.toml    Sign-off of the CONFIG broadcast ECO
# ----------------------------------------------------------------------

include = ["signoff/corregidor_mhe.limits.toml", "signoff/corregidor_mhe_common.toml",
           "signoff/corregidor_mhe_slot_supply.toml"]
name    = "corregidor_mhe-broadcast"
design  = "build/broadcast/design.json"

[vars]
results = "build/flow/results/asap7/corregidor_mhe/base"
layout  = "9_broadcast"

# The netlist for equivalence is the synthesis of the patched RTL
[files]
synth = "build/broadcast/synth/corregidor_mhe.v"
def   = "$results/$layout.def"
gds   = "$results/$layout.gds"

# ======================================================================
# ECO
# ======================================================================

# The change starts from the signed-off, recovered 1.0 database
[frozen]
start = "$results/8_recover.def"
keep  = ["ports", "pins", "pin_order", "outline", "clock_tree"]

# The change needs what its derivation lists (build/broadcast/changes.txt):
# 10 cells added and 4 removed, on the cones of config_error and
# ring_out_data[16]. Only its nets may be rerouted: the 41 nets whose
# pins changed and the 4 nets that went with the removed cells.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_added"
max    = 10

[[goal]]
figure = "cells_removed"
max    = 4

[[goal]]
figure = "nets_rerouted"
max    = 45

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
reason = "CONFIG crosses into clk as four bits through u_size_sync. While RUN is high the ring accepts only a write of the size it holds, which changes no bit, and the core takes the size only at the synchronized rising edge of RUN, so the bits are stable when read."
