# ----------------------------------------------------------------------
# Makefile    Unit test of the linear layer and context memories
# ----------------------------------------------------------------------

ROOT    ?= $(abspath ../../..)
BUILD   ?= $(ROOT)/build/linear/unit
SEEDS   ?= 1 2 3 4 5
OPS     ?= 4000
THREADS ?= 3

SOURCES = \
  $(ROOT)/rtl/mhe_pkg.sv \
  $(ROOT)/rtl/mhe_round_constants.sv \
  $(ROOT)/sim/ICGx1_ASAP7_75t_R.sv \
  $(ROOT)/sim/fakeregfile_64x64.sv \
  $(ROOT)/rtl/mhe_clock_gate.sv \
  $(ROOT)/rtl/mhe_regfile_64x64.sv \
  $(ROOT)/rtl/mhe_linear_reduce.sv \
  $(ROOT)/rtl/mhe_linear_input.sv \
  $(ROOT)/rtl/mhe_linear_row.sv \
  $(ROOT)/rtl/mhe_linear_mix.sv \
  $(ROOT)/rtl/mhe_linear_from_mont.sv \
  $(ROOT)/rtl/mhe_linear.sv \
  $(ROOT)/rtl/mhe_ctx.sv \
  mhe_linear_tb.sv

.PHONY: test clean

test: $(BUILD)/Vmhe_linear_tb
	for seed in $(SEEDS); do \
	  echo "seed $$seed"; \
	  $(BUILD)/Vmhe_linear_tb +kat=$(ROOT)/tests/cases/compress_kat.txt +seed=$$seed +ops=$(OPS) || exit 1; \
	done

$(BUILD)/Vmhe_linear_tb: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps \
	  --top-module mhe_linear_tb -Mdir $(BUILD) $(SOURCES)

clean:
	rm -rf $(BUILD)
