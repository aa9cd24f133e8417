# ----------------------------------------------------------------------
# survivors.mk    Tests that catch release 1.4's mutant survivors
# ----------------------------------------------------------------------

# The six survivors of release 1.4's sign-off mutant check, each a patch
# on the release's copy with the test that now catches it. Survivor 4
# changes no port and no register that the lockstep comparison holds,
# and is proven so instead.
SURVIVORS_ENV = SURVIVORS_POWER=$(POWER_SRC) SURVIVORS_REFERENCE=$(JOBSTART_SRC)

.PHONY: power-survivors power-survivors-test

power-survivors: $(POWER_SRC)/applied $(JOBSTART_SRC)/applied
	$(SURVIVORS_ENV) SURVIVORS_BUILD=$(POWER)/survivors tests/survivors/survivors.sh

# A change that alters no logic must survive the linear layer's unit test
# and lockstep comparison, a change that does not compile must not count
# as caught, and the proof must refuse survivor 100
power-survivors-test: $(POWER_SRC)/applied $(JOBSTART_SRC)/applied
	mkdir -p $(POWER)/survivors_test
	! $(SURVIVORS_ENV) SURVIVORS_BUILD=$(POWER)/survivors_test/copies tests/survivors/survivors.sh \
	  power_survivor_no_change:linear power_survivor_no_change:lockstep power_survivor_broken:dout \
	  power_survivor_100:proof \
	  > $(POWER)/survivors_test/result.txt 2>&1
	grep -q "^FAIL survivor power_survivor_no_change survived the linear check" $(POWER)/survivors_test/result.txt
	grep -q "^FAIL survivor power_survivor_no_change survived the lockstep check" $(POWER)/survivors_test/result.txt
	grep -q "^FAIL survivor power_survivor_broken: the dout check did not run" $(POWER)/survivors_test/result.txt
	grep -q "^FAIL survivor power_survivor_100 not proven: FAIL proof: refuted" $(POWER)/survivors_test/result.txt
	@echo "power-survivors-test: the checks reported a change without effect as a survivor and one that" \
	  "does not compile as not run, and the proof refused survivor 100"
