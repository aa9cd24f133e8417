# ----------------------------------------------------------------------
# Makefile    Unit test of the sequencer
# ----------------------------------------------------------------------

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

TOP_DIR     := $(abspath ../../..)
BUILD_DIR   := $(TOP_DIR)/build/sequencer
PACKAGE     := $(TOP_DIR)/rtl/mhe_pkg.sv
RTL         := $(TOP_DIR)/rtl/mhe_sequencer_fill.sv $(TOP_DIR)/rtl/mhe_sequencer.sv
BENCH       := $(CURDIR)/tb_mhe_sequencer.sv

SEED        ?= 1
ONLY        ?= all
THREADS     ?= 3

VERILATOR_FLAGS := --binary --timing --assert --timescale 1ns/1ps -j $(THREADS) --top-module tb_mhe_sequencer \
                   -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique
RUN_FLAGS       := +verilator+seed+$(SEED) +verilator+rand+reset+2 +only=$(ONLY)

.PHONY: test lint lanes4 lanes3

test: lint lanes4 lanes3

lint:
	verilator --lint-only -Wall -Wno-UNUSEDPARAM --top-module mhe_sequencer $(PACKAGE) $(RTL)

# ======================================================================
# Four lanes, the package as it stands
# ======================================================================

$(BUILD_DIR)/lanes4/Vtb_mhe_sequencer: $(PACKAGE) $(RTL) $(BENCH)
	mkdir -p $(dir $@)
	verilator $(VERILATOR_FLAGS) -Mdir $(dir $@) -o Vtb_mhe_sequencer $^ > $(dir $@)build.log

lanes4: $(BUILD_DIR)/lanes4/Vtb_mhe_sequencer
	$< $(RUN_FLAGS) | tee $(BUILD_DIR)/lanes4/run_$(ONLY)_$(SEED).log

# ======================================================================
# Three lanes, from a copy of the package
# ======================================================================

$(BUILD_DIR)/lanes3/mhe_pkg.sv: $(PACKAGE)
	mkdir -p $(dir $@)
	sed -E 's/(parameter int LANES *= *)[0-9]+;/\13;/' $< > $@
	grep -q 'LANES *= *3;' $@

$(BUILD_DIR)/lanes3/Vtb_mhe_sequencer: $(BUILD_DIR)/lanes3/mhe_pkg.sv $(RTL) $(BENCH)
	verilator $(VERILATOR_FLAGS) -Mdir $(dir $@) -o Vtb_mhe_sequencer $^ > $(dir $@)build.log

lanes3: $(BUILD_DIR)/lanes3/Vtb_mhe_sequencer
	$< $(RUN_FLAGS) | tee $(BUILD_DIR)/lanes3/run_$(ONLY)_$(SEED).log
