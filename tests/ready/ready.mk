# ----------------------------------------------------------------------
# ready.mk    Unit tests and closing-leaf runs of the mended port
# ----------------------------------------------------------------------

READY_UNMENDED := $(READY)/unmended
READY_BENCHES  := $(READY)/verilator

.PHONY: ready-units ready-closing ready-closing-test

# Every unit test of the mended copy
ready-units: $(READY_SRC)/applied
	$(call copy_units,$(READY_SRC),ready)

# ======================================================================
# Closing leaf
# ======================================================================

# The bench of copy $(1) built by Verilator in $(2) and run from a
# random start at release 1.7's clock with RELEASE=1.7, else at release
# 1.6's. It runs from the checkout, which holds the known-answer files.
READY_PERIOD_NS := $(if $(filter 1.7,$(RELEASE)),0.8,0.75)

define closing_verilator
rm -rf $(2)
mkdir -p $(2)
verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j 3 --top-module corregidor_mhe_tb --Mdir $(2)/obj -o bench \
  $(1)/rtl/mhe_pkg.sv $(1)/rtl/mhe_round_constants.sv \
  $$(ls $(1)/rtl/*.sv | grep -v -e '/mhe_pkg\.sv$$' -e '/mhe_round_constants\.sv$$') $$(ls $(1)/sim/*.sv) \
  $(1)/tb/mhe_ref_pkg.sv $(1)/tb/corregidor_mhe_tb.sv > $(2)/build.log 2>&1 \
  || { tail -n 20 $(2)/build.log; echo "FAIL closing_leaf: the bench of $(1) did not build"; exit 1; }
timeout 600 $(2)/obj/bench +test=closing_leaf +period_ns=$(READY_PERIOD_NS) +verilator+seed+1 +verilator+rand+reset+2 \
  > $(2)/closing_leaf.log 2>&1; echo $$? > $(2)/status
endef

# The closing-leaf run in the simulator and in Verilator must pass
ready-closing: $(READY_SRC)/applied
	SOURCES=$(READY_SRC) $(SIMULATE_RANDOM) 1 closing_leaf
	$(call closing_verilator,$(READY_SRC),$(READY_BENCHES)/ready)
	test "$$(cat $(READY_BENCHES)/ready/status)" = 0 && grep -qx "BENCH PASS" $(READY_BENCHES)/ready/closing_leaf.log \
	  && ! grep -q -e "^BENCH FAIL" -e "%Error" $(READY_BENCHES)/ready/closing_leaf.log \
	  || { tail -n 20 $(READY_BENCHES)/ready/closing_leaf.log; echo "FAIL closing_leaf in Verilator"; exit 1; }
	@echo "ready-closing: closing_leaf passed in the simulator and in Verilator"

# Release 1.4's port with the tests of the mended copy and without its mend.
# Both the unit test and the closing-leaf run must fail there on the
# closing leaf.
UNMENDED_PATCHES := $(POWER_PATCHES) eco/din_ready/tb.patch eco/din_ready/unit.patch

$(READY_UNMENDED)/applied: $(UNMENDED_PATCHES) $(BROADCAST_SOURCES)
	$(call patched_copy,$(UNMENDED_PATCHES))

ready-closing-test: $(READY_UNMENDED)/applied
	rm -rf build/infra/ready_unmended_io

	! $(MAKE) --no-print-directory -C $(READY_UNMENDED)/tests/unit/io test BENCHES=tb_din SEEDS=1 \
	  BUILD=$(CURDIR)/build/infra/ready_unmended_io > $(READY_UNMENDED)/unit.txt 2>&1
	grep -q "^FAIL [0-9]* ps: closing leaf not taken at its first offer" build/infra/ready_unmended_io/tb_din_1.log
	grep -q "^FAIL [0-9]* ps: din_ready low at edge [0-9]* before the closing leaf was taken" \
	  build/infra/ready_unmended_io/tb_din_1.log

	! SOURCES=$(READY_UNMENDED) $(SIMULATE_RANDOM) 1 closing_leaf > $(READY_UNMENDED)/closing.txt 2>&1
	grep -q "BENCH FAIL closing_leaf .*closing leaf.* with the loading fill open$$" $(READY_UNMENDED)/closing.txt

	$(call closing_verilator,$(READY_UNMENDED),$(READY_BENCHES)/unmended)
	! grep -qx "BENCH PASS" $(READY_BENCHES)/unmended/closing_leaf.log
	grep -q "^BENCH FAIL closing_leaf .*closing leaf.* with the loading fill open$$" \
	  $(READY_BENCHES)/unmended/closing_leaf.log
	@echo "ready-closing-test: without the mend the unit test and closing_leaf failed on the closing leaf"
