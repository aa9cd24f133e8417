# ----------------------------------------------------------------------
# Makefile    Ring node unit test
# ----------------------------------------------------------------------

ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/infra/ring
SEEDS     ?= 1 2 3 4 5 6 7 8
VERILATOR ?= verilator

SOURCES := $(ROOT)/rtl/mhe_pkg.sv \
           ../common/mhe_sync_model.sv \
           $(ROOT)/rtl/mhe_reset_sync.sv \
           $(ROOT)/sim/INVx1_ASAP7_75t_R.sv \
           $(ROOT)/sim/AOI22xp5_ASAP7_75t_R.sv \
           $(ROOT)/rtl/mhe_ring_node.sv \
           tb_ring_node.sv

.PHONY: test build clean

test: build
	@for seed in $(SEEDS); do \
	  $(BUILD)/tb_ring_node +verilator+seed+$$seed +verilator+rand+reset+2 > $(BUILD)/seed_$$seed.log 2>&1; \
	  grep -q '^PASS' $(BUILD)/seed_$$seed.log || { tail -20 $(BUILD)/seed_$$seed.log; echo "seed $$seed failed"; exit 1; }; \
	  echo "seed $$seed: $$(grep -E '^(PASS|ring_clk)' $(BUILD)/seed_$$seed.log | tr '\n' ' ')"; \
	done

build: $(BUILD)/tb_ring_node

$(BUILD)/tb_ring_node: $(SOURCES)
	mkdir -p $(BUILD)/obj
	$(VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --timescale 1ps/1ps --no-sched-zero-delay -j 3 \
	  --top-module tb_ring_node --Mdir $(BUILD)/obj -o $@ $(SOURCES)

clean:
	rm -rf $(BUILD)
