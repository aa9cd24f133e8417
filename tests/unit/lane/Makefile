# ----------------------------------------------------------------------
# Makefile    Multiplier lane unit test
# ----------------------------------------------------------------------

ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/lane
SEEDS     ?= 1 2 3 4
INDEXES   ?= 0 3
FRAMES    ?= 400
VERILATOR ?= verilator
PYTHON    ?= python3

SOURCES := $(ROOT)/rtl/mhe_pkg.sv \
           $(ROOT)/rtl/mhe_round_constants.sv \
           $(ROOT)/sim/ICGx1_ASAP7_75t_R.sv \
           $(ROOT)/rtl/mhe_clock_gate.sv \
           $(ROOT)/rtl/mhe_lane_mult.sv \
           $(ROOT)/rtl/mhe_lane_fold.sv \
           $(ROOT)/rtl/mhe_lane_control.sv \
           $(ROOT)/rtl/mhe_lane.sv \
           tb_mhe_lane.sv

VECTORS := $(BUILD)/model_vectors.txt

.PHONY: test build clean

# Random frames on two lane indexes, then columns of the reference model on lane 0
test: build
	@$(PYTHON) gen_lane_vectors.py $(ROOT)/model 64 > $(VECTORS) || { echo "no model vectors"; exit 1; }
	@passed=0; failed=0; \
	for index in $(INDEXES); do \
	  for seed in $(SEEDS); do \
	    log=$(BUILD)/lane$${index}_seed$$seed.log; \
	    $(BUILD)/tb_lane$$index +verilator+seed+$$seed +verilator+rand+reset+2 > $$log 2>&1; \
	    if grep -q '^PASS' $$log; then passed=$$((passed + 1)); else failed=$$((failed + 1)); tail -20 $$log; fi; \
	    echo "seed $$seed: $$(grep -E '^(lane|FAIL)' $$log | tr '\n' ' ')"; \
	  done; \
	done; \
	log=$(BUILD)/model.log; \
	$(BUILD)/tb_lane0 +verilator+seed+11 +verilator+rand+reset+2 +vectors=$(VECTORS) > $$log 2>&1; \
	if grep -q '^PASS' $$log; then passed=$$((passed + 1)); else failed=$$((failed + 1)); tail -20 $$log; fi; \
	echo "model: $$(grep -E '^(vectors|lane|FAIL)' $$log | tr '\n' ' ')"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

build: $(foreach index,$(sort $(INDEXES) 0),$(BUILD)/tb_lane$(index))

$(BUILD)/tb_lane%: $(SOURCES)
	mkdir -p $(BUILD)/obj$*
	$(VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --timescale 1ps/1ps -j 3 \
	  -GINDEX=$* -GFRAMES=$(FRAMES) \
	  --top-module tb_mhe_lane --Mdir $(BUILD)/obj$* -o $@ $(SOURCES)

clean:
	rm -rf $(BUILD)/obj* $(BUILD)/tb_lane* $(BUILD)/*.log $(VECTORS)
