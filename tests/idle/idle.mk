# ----------------------------------------------------------------------
# idle.mk    Idle power of a release's final netlist
# ----------------------------------------------------------------------

# Release 1.3 by default. Another release names its netlist, TT
# parasitics, patched bench sources and limits, and a folder under
# build/idle.
IDLE_NAME      ?= 1.3
IDLE_NETLIST   ?= build/handoff/1.3/corregidor_mhe.v
IDLE_SPEF      ?= build/signoff/corregidor_mhe_1250-jobstart/parasitics/TT.spef
IDLE_BENCH_SRC ?= build/jobstart/src

# Empty for the four-state start from X, or random:SEED for a random
# two-state start, whose results go to build/idle/$(IDLE_NAME)-randomSEED
IDLE_START     ?=

IDLE_ENV = IDLE_NAME=$(IDLE_NAME) IDLE_NETLIST=$(IDLE_NETLIST) IDLE_SPEF=$(IDLE_SPEF) \
           IDLE_BENCH_SRC=$(IDLE_BENCH_SRC) IDLE_SIM="$(IDLE_SIM)" IDLE_POWER="$(IDLE_POWER)" \
           IDLE_LIMITS="$(IDLE_LIMITS)" IDLE_START=$(IDLE_START) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: idle-power idle-power-test

# RUN at 1, then RUN cleared, into build/idle/$(IDLE_NAME)/run1 and run0
idle-power:
	$(IDLE_ENV) tests/idle/idle_power.sh run1 run0

# A leaf in the window, an unknown start, an instance missing from the
# dump, stopped clocks and a figure over its limit must each be refused
idle-power-test:
	$(IDLE_ENV) tests/idle/idle_power.sh --self-test
