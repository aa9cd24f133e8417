# ----------------------------------------------------------------------
# corregidor_mhe_compact_1333.toml    Sign-off of the 1.333 GHz grade
# ----------------------------------------------------------------------

# Release 1.4's function and clock gates, with an input port ready that
# counts only a word taken, synthesized at 750 ps in the compact slot
# (make RELEASE=1.6)
include = ["signoff/corregidor_mhe_compact_1333.limits.toml", "signoff/corregidor_mhe_common.toml",
           "signoff/corregidor_mhe_compact_supply.toml"]
name    = "corregidor_mhe_compact_1333"
design  = "build/din_ready/design.json"

[vars]
results = "build/compact1333/results/asap7/corregidor_mhe/base"
layout  = "8_recover"

[files]
synth = "build/compact1333/synth/corregidor_mhe.v"
def   = "$results/$layout.def"
gds   = "$results/$layout.gds"

# ======================================================================
# Goals of the release
# ======================================================================

# Logic power at the workload: release 1.5's 25.27 mW (run 029) scaled
# to 750 ps, and 5% for the faster cells. The macros' figure is a
# typical-only estimate, so it is left out.
[[goal]]
figure = "logic_power_mw"
value  = "power_mw - macro_power_mw"
max    = 28.3

# The hash row's straps and supply points are release 1.5's, and its
# top level was given 3% less release 1.5's drop (run 029: VDD 1.4374%,
# VSS 1.3719%). The worse rail is held here, each rail by the project's
# own check (make ir-rails).
[[goal]]
figure = "ir_drop_pct"
max    = 1.4374

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/corregidor_mhe_func.sdc"]
vars = { CLK_PERIOD_PS = "750" }

[[mode]]
name = "shift"
sdc  = ["constraints/corregidor_mhe_shift.sdc"]
vars = { CLK_PERIOD_PS = "750" }

# ======================================================================
# Power
# ======================================================================

[power]
workload = "test=workload +period_ns=0.75"

# ======================================================================
# Slot
# ======================================================================

# The grade drops into the row laid out for release 1.5, so its ports,
# pin shapes, pin order and outline are release 1.5's
[frozen]
start  = "build/compact/results/asap7/corregidor_mhe/base/8_recover.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "The 1.333 GHz grade replaces release 1.5's views in the hash row laid out for the compact slot, with no change to the row."

# ======================================================================
# Crossings
# ======================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.config_size"]
reason = "CONFIG crosses into clk as four bits through u_size_sync. While RUN is high the ring accepts only a write of the size it holds, which changes no bit, and the core takes the size only at the synchronized rising edge of RUN, so the bits are stable when read."
