# ----------------------------------------------------------------------
# equivalence.mk    Placed netlist against the RTL, by eqcheck
# ----------------------------------------------------------------------

# The database whose netlist is compared (the placed one in CI), the
# RTL and the synthesis whose stages serve as hints. Each can be named on
# the command line, as for the ECO of release 1.1 on its patched RTL.
EQ_ODB   ?= $(RESULTS)/3_3_place_gp.odb
EQ_RTL   ?= $(SYNTH_RTL)
EQ_HINTS ?= $(SYNTH_DIR)/stages

EQ_DIR  ?= $(BUILD)/eqcheck
EQ_LIBS := $(foreach vt,RVT LVT SLVT,\
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
             $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
           $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
           $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
comma := ,

# eqcheck refuses a path through a link and inputs in its working
# folder, so it runs in the real folder with its inputs in in/. The scan
# outputs leave the reference and the copy of the netlist, and scan_en
# is held at 0, so the chains are compared in functional mode.
equivalence: $(EQ_ODB) $(NETLIST)
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	ODB_FILE=$(EQ_ODB) VERILOG_FILE=$(EQ_DIR)/in/placed_ports.v \
	  $(PNR_SCRIPT) tools/write_placed_netlist.tcl
	python3 tools/scan_out_to_wire.py $(EQ_DIR)/in/placed_ports.v $(EQ_DIR)/in/placed.v
	$(EQ_REFERENCE) --top $(DESIGN) $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  -o $(EQ_DIR)/in/reference.v $(EQ_RTL) > $(EQ_DIR)/reference.log 2>&1
	cp -r $(EQ_HINTS) $(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $() ,$(comma) ,$(strip $(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, ring_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; } > $(EQ_DIR)/job.yaml
	cd "$$(realpath $(EQ_DIR))" && $(EQ_CHECK) --config job.yaml
