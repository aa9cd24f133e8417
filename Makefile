# ----------------------------------------------------------------------
# Makefile    Build of the hash block from RTL to layout
# ----------------------------------------------------------------------

include tools/tools.mk

DESIGN    := corregidor_mhe
BUILD     := build/flow
SYNTH_DIR := $(BUILD)/synth
NETLIST   := $(SYNTH_DIR)/$(DESIGN).v
RESULTS   := $(BUILD)/results/asap7/$(DESIGN)/base
LOGS      := $(BUILD)/logs/asap7/$(DESIGN)/base
REPORTS   := $(BUILD)/reports/asap7/$(DESIGN)/base

FIRST_RTL := rtl/mhe_pkg.sv rtl/mhe_round_constants.sv
RTL       := $(FIRST_RTL) $(filter-out $(FIRST_RTL),$(sort $(wildcard rtl/*.sv)))
FLOW_SDC  := constraints/$(DESIGN)_flow.sdc

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
         SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) $(ORFS_TOOL_ARGS)

.PHONY: synth floorplan place cts route final ci-place place-checks check-floorplan \
        test-check-floorplan eqcheck early image clean

# ======================================================================
# Stages
# ======================================================================

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb

$(NETLIST): $(RTL) $(FLOW_SDC) tools/synth.tcl
	mkdir -p $(SYNTH_DIR)
	DESIGN_TOP=$(DESIGN) RTL_FILES="$(abspath $(RTL))" SYNTH_SDC=$(CURDIR)/$(FLOW_SDC) \
	  SYNTH_DIR=$(CURDIR)/$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  $(SYNTH_TOOL) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)

# The netlist takes the place of the flow's own synthesis
$(RESULTS)/1_synth.odb: $(NETLIST)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb flow/config.mk flow/parasitics.tcl \
                            flow/outline.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/cts.tcl flow/cts_repair.tcl
	$(ORFS) do-cts

$(RESULTS)/5_route.odb: $(RESULTS)/4_cts.odb
	$(ORFS) do-route

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-finish

# ======================================================================
# Layout views for checks
# ======================================================================

$(RESULTS)/%.def: $(RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_SCRIPT) $(FLOW_HOME)/scripts/write_def.tcl

$(BUILD)/%.png: $(RESULTS)/%.def
	DEF_FILE=$(CURDIR)/$< IMAGE_FILE=$(CURDIR)/$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(IMAGE_SCRIPT) scripts/layout_image.tcl

image: $(BUILD)/3_3_place_gp.png

# ======================================================================
# Continuous integration
# ======================================================================

# Synthesis, floorplan and global placement, held to the flow's
# constraints, the macros' legality, the supplies, the floorplan and
# scan targets and the sign-off modes' constraints
ci-place: place-checks check-floorplan test-check-floorplan early

place-checks: $(RESULTS)/3_3_place_gp.odb
	RESULTS_DIR=$(CURDIR)/$(RESULTS) FLOW_SDC=$(CURDIR)/$(FLOW_SDC) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_SCRIPT) flow/place_checks.tcl > $(LOGS)/place_checks.log 2>&1 \
	  || (grep FAIL $(LOGS)/place_checks.log; exit 1)
	tail -1 $(LOGS)/place_checks.log

CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --platform $(PLATFORM_DIR) --floorplan $(RESULTS)/2_floorplan.def

check-floorplan: $(RESULTS)/2_floorplan.def $(RESULTS)/3_3_place_gp.def
	$(CHECK_FLOORPLAN) --config flow/config.mk --placed $(RESULTS)/3_3_place_gp.def

# The check must refuse wrong settings and a macro turned the wrong way
BAD_PLACED := $(BUILD)/check_floorplan_test/placed_leaf0_unmirrored.def

test-check-floorplan: $(RESULTS)/2_floorplan.def $(RESULTS)/3_3_place_gp.def
	mkdir -p $(dir $(BAD_PLACED))
	sed -e '/u_leaf0\.u_macro fakeram_256x128/s/ FN ;/ N ;/' $(RESULTS)/3_3_place_gp.def > $(BAD_PLACED)
	! $(CHECK_FLOORPLAN) --config tests/cases/floorplan_wrong_settings.mk --placed $(BAD_PLACED) \
	  > $(dir $(BAD_PLACED))/result.txt
	grep -q "FAIL utilization" $(dir $(BAD_PLACED))/result.txt
	grep -q "FAIL routing layers" $(dir $(BAD_PLACED))/result.txt
	grep -q "FAIL u_leaf0 is N, not FN" $(dir $(BAD_PLACED))/result.txt
	@echo "floorplan check refuses the wrong case"

early: $(RESULTS)/3_3_place_gp.def
	signoff run signoff/$(DESIGN).toml --early $<

include tools/eqcheck.mk

clean:
	rm -rf $(BUILD)
