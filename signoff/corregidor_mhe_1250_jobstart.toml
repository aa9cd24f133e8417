# ----------------------------------------------------------------------
# corregidor_mhe_1250_jobstart.toml    Sign-off of the job-start ECO
# ----------------------------------------------------------------------

# The job-start change, made in metal on the spare-cell base
include = ["signoff/corregidor_mhe_1250.limits.toml", "signoff/corregidor_mhe_common.toml",
           "signoff/corregidor_mhe_slot_supply.toml"]
name    = "corregidor_mhe_1250-jobstart"
design  = "build/jobstart/design.json"

[vars]
results = "build/spares1250/results/asap7/corregidor_mhe/base"
layout  = "9_jobstart"

# The netlist for equivalence is the synthesis of the patched RTL
[files]
synth = "build/jobstart/synth/corregidor_mhe.v"
def   = "$results/$layout.def"
gds   = "$results/$layout.gds"

# ======================================================================
# ECO
# ======================================================================

# The change starts from the base's signed-off DEF and is made in metal:
# no cell is added, removed, moved or resized, and the base layers and
# the clock tree stay as they are
[frozen]
start  = "$results/8_recover.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "The job-start change is made in metal on the spare cells of a base whose lower layers are fixed."

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# The mapping onto 25 spares touches 56 nets (the ECO stage's log): 22
# existing nets that gain spare inputs, 25 new nets (21 between spares,
# 4 into the changed registers), 5 tie nets that lose spare inputs and
# the 4 old next-state nets, which the freed cells keep without a load.
# Only these are routed again.
[[goal]]
figure = "nets_rerouted"
min    = 56
max    = 56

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
# Crossings
# ======================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.config_size"]
reason = "CONFIG crosses into clk as four bits through u_size_sync. While RUN is high the ring accepts only a write of the size it holds, which changes no bit, and the core takes the size only at the synchronized rising edge of RUN, so the bits are stable when read."
