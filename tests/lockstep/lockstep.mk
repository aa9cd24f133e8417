# ----------------------------------------------------------------------
# lockstep.mk    Release 1.4 RTL against release 1.3 in lockstep
# ----------------------------------------------------------------------

# Release 1.3's patched RTL is the reference and release 1.4's the
# candidate, both in release 1.4's bench with every run of its design
# description. Verilator builds the bench with 4 jobs and runs 4 at once.
LOCKSTEP_ENV = LOCKSTEP_REFERENCE=$(JOBSTART_SRC) LOCKSTEP_CANDIDATE=$(POWER_SRC) \
               LOCKSTEP_DESIGN=$(POWER)/design.json LOCKSTEP_BUILD=$(POWER)/lockstep LOCKSTEP_THREADS=4

.PHONY: power-lockstep power-lockstep-test

power-lockstep: $(JOBSTART_SRC)/applied $(POWER_SRC)/applied $(POWER)/design.json
	$(LOCKSTEP_ENV) tests/lockstep/lockstep.sh

# A Jive gate that closes a cycle early and too few common signals must
# each be refused
power-lockstep-test: $(JOBSTART_SRC)/applied $(POWER_SRC)/applied $(POWER)/design.json \
                     tests/cases/power_lockstep_tail_short.patch
	$(LOCKSTEP_ENV) tests/lockstep/lockstep.sh --self-test

# The linear layer of release 1.4 beside release 1.3's in the layer's own
# unit test, which also resets it in traffic for 1 to 16 cycles
.PHONY: power-lockstep-linear

power-lockstep-linear: $(JOBSTART_SRC)/applied $(POWER_SRC)/applied
	LOCKSTEP_REFERENCE=$(JOBSTART_SRC) LOCKSTEP_CANDIDATE=$(POWER_SRC) LOCKSTEP_BUILD=$(POWER)/lockstep_linear \
	  LOCKSTEP_THREADS=4 tests/lockstep/linear_lockstep.sh
