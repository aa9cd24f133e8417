# ----------------------------------------------------------------------
# Makefile    Digest port unit tests
# ----------------------------------------------------------------------

.SECONDEXPANSION:

ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/infra/io
SEEDS     ?= 1 2 3 4 5 6 7 8
BENCHES   := tb_din tb_dout
VERILATOR ?= verilator

COMMON := $(ROOT)/rtl/mhe_pkg.sv \
          $(ROOT)/rtl/mhe_reset_sync.sv \
          $(ROOT)/sim/INVx1_ASAP7_75t_R.sv \
          $(ROOT)/sim/AOI22xp5_ASAP7_75t_R.sv

tb_din_SOURCES  := $(COMMON) $(ROOT)/rtl/mhe_din.sv tb_din.sv
tb_dout_SOURCES := $(COMMON) $(ROOT)/rtl/mhe_dout.sv tb_dout.sv

.PHONY: test build clean

test: build
	@for bench in $(BENCHES); do \
	  for seed in $(SEEDS); do \
	    log=$(BUILD)/$${bench}_$$seed.log; \
	    $(BUILD)/$$bench +verilator+seed+$$seed +verilator+rand+reset+2 > $$log 2>&1; \
	    grep -q '^PASS' $$log || { tail -20 $$log; echo "$$bench seed $$seed failed"; exit 1; }; \
	    echo "$$bench seed $$seed: $$(grep '^PASS' $$log)"; \
	  done; \
	done

build: $(addprefix $(BUILD)/,$(BENCHES))

$(BUILD)/%: $$(%_SOURCES)
	mkdir -p $(BUILD)/obj_$*
	$(VERILATOR) --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique --timescale 1ps/1ps --no-sched-zero-delay -j 3 \
	  --top-module $* --Mdir $(BUILD)/obj_$* -o $@ $($*_SOURCES)

clean:
	rm -rf $(BUILD)
