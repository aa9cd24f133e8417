# ----------------------------------------------------------------------
# Makefile    Build of the hash block from RTL to layout
# ----------------------------------------------------------------------

include tools/tools.mk

DESIGN := corregidor_mhe

FIRST_RTL := rtl/mhe_pkg.sv rtl/mhe_round_constants.sv
RTL       := $(FIRST_RTL) $(filter-out $(FIRST_RTL),$(sort $(wildcard rtl/*.sv)))
FLOW_SDC  := constraints/$(DESIGN)_flow.sdc

# ======================================================================
# Release
# ======================================================================

# The stages, checks and views take the database of one release. 1.1 is
# the CONFIG broadcast ECO on 1.0's recovered database. 1.2 adds the
# 1.25 GHz grade: 1.1's RTL laid out again at 800 ps in a build of its
# own, with 1.0's outline, pins and grid. 1.3 is the job-start change,
# made in metal on the spares of a 1.2 base; LAYOUT=8_recover takes
# that base. 1.4 is a new base of the grade with 1.3's function and
# clock gates added for power, laid out with 1.3's spare plan. 1.5 is
# 1.4's netlist laid out afresh in the compact slot. 1.6 is 1.4's function
# with the input port's ready mended, synthesized at 750 ps (the 1.333 GHz
# grade) in 1.5's slot. 1.7 is the same RTL laid out as 1.4 in 1.0's slot.
# Releases 1.0 to 1.5 are withdrawn and still build, since later releases
# take their pins, outline and ports from them.
RELEASE ?= 1.1

BROADCAST     := build/broadcast
BROADCAST_SRC := $(BROADCAST)/src
JOBSTART      := build/jobstart
JOBSTART_SRC  := $(JOBSTART)/src
POWER         := build/power
POWER_SRC     := $(POWER)/src
READY         := build/din_ready
READY_SRC     := $(READY)/src

ifeq ($(RELEASE),1.0)
  LAYOUT         := 8_recover
  SIGNOFF_NAME   := $(DESIGN)
  SOURCES        := .
  VT_REPORTS     := vt_closed vt_recovered
  RELEASE_CHECKS :=
else ifeq ($(RELEASE),1.1)
  LAYOUT         := 9_broadcast
  SIGNOFF_NAME   := $(DESIGN)-broadcast
  SOURCES        := $(BROADCAST_SRC)
  VT_REPORTS     := vt_recovered vt_broadcast
  RELEASE_CHECKS := broadcast-changes-test broadcast-mutants broadcast-mutants-test
else ifeq ($(RELEASE),1.2)
  LAYOUT         := 8_recover
  SIGNOFF_NAME   := $(DESIGN)_1250
  SOURCES        := $(BROADCAST_SRC)
  VT_REPORTS     := vt_closed vt_recovered
  RELEASE_CHECKS := clock-arrival clock-arrival-test
else ifeq ($(RELEASE),1.3)
  LAYOUT         := 9_jobstart
  RELEASE_CHECKS := clock-arrival clock-arrival-test spare-check spare-check-test
  ifeq ($(LAYOUT),8_recover)
    SIGNOFF_NAME := $(DESIGN)_1250-spares
    SOURCES      := $(BROADCAST_SRC)
    VT_REPORTS   := vt_closed vt_recovered
  else
    SIGNOFF_NAME := $(DESIGN)_1250-jobstart
    SOURCES      := $(JOBSTART_SRC)
    VT_REPORTS   := vt_recovered vt_jobstart
    RELEASE_CHECKS += jobstart-changes-test jobstart-route-test jobstart-mutants jobstart-mutants-test
  endif
else ifeq ($(RELEASE),1.4)
  LAYOUT         := 8_recover
  SIGNOFF_NAME   := $(DESIGN)_1250-power
  SOURCES        := $(POWER_SRC)
  VT_REPORTS     := vt_closed vt_recovered
  RELEASE_CHECKS := clock-arrival clock-arrival-test spare-check spare-check-test idle-power idle-power-test \
                    power-mutants power-mutants-test power-lockstep power-lockstep-test power-lockstep-linear \
                    power-units power-survivors power-survivors-test
else ifeq ($(RELEASE),1.7)
  LAYOUT         := 8_recover
  SIGNOFF_NAME   := $(DESIGN)_1250-ready
  SOURCES        := $(READY_SRC)
  VT_REPORTS     := vt_closed vt_recovered
  RELEASE_CHECKS := clock-arrival clock-arrival-test spare-check spare-check-test idle-power idle-power-test \
                    power-mutants power-mutants-test ready-units ready-closing ready-closing-test
else ifneq ($(filter 1.5 1.6,$(RELEASE)),)
  LAYOUT         := 8_recover
  SIGNOFF_NAME   := $(DESIGN)_compact$(if $(filter 1.6,$(RELEASE)),_1333)
  SOURCES        := $(if $(filter 1.6,$(RELEASE)),$(READY_SRC),$(POWER_SRC))
  VT_REPORTS     := vt_closed vt_recovered
  RELEASE_CHECKS := clock-arrival clock-arrival-test spare-check spare-check-test idle-power idle-power-test \
                    power-mutants power-mutants-test reserved-tracks reserved-tracks-test supply-points \
                    supply-points-test congestion-regions congestion-regions-test area-classes area-classes-test \
                    group-worst-test unit-areas unit-areas-test $(if $(filter 1.6,$(RELEASE)),ir-rails ir-rails-test \
                    ready-units ready-closing ready-closing-test)
else
  $(error RELEASE is 1.0, 1.1, 1.2, 1.3, 1.4, 1.5, 1.6 or 1.7, not $(RELEASE))
endif

# The sign-off configurations of each release, with the layout where
# a release has two databases: the 1.125 GHz grade's recovered layout
# (1.0), the ECO on it (1.1), the 1.25 GHz grade's recovered layout
# (1.2), its spare-cell base with the metal-only ECO on it (1.3), its
# power base (1.4), that base in the compact slot (1.5), the 1.333 GHz
# grade (1.6) and the mended power base (1.7). The delivered releases
# are those that make signoff and CI take whole.
SIGNOFF_RELEASES := 1.0::$(DESIGN) 1.1::$(DESIGN)_broadcast 1.2::$(DESIGN)_1250 \
                    1.3:8_recover:$(DESIGN)_1250_spares 1.3:9_jobstart:$(DESIGN)_1250_jobstart \
                    1.4::$(DESIGN)_1250_power 1.5::$(DESIGN)_compact 1.6::$(DESIGN)_compact_1333 \
                    1.7::$(DESIGN)_1250_ready
DELIVERED        := 1.6 1.7

# The 1.125 GHz grade's layout (releases 1.0 and 1.1), the 1.25 GHz
# grade's (1.2) and its spare-cell base (1.3) are built apart, the last
# two from one synthesis. The power base (1.4) and the compact slot (1.5)
# share a synthesis, and the 1.333 GHz grade (1.6) and the mended base
# (1.7) have one each. The constraints take the grade's period.
release_value = $(patsubst $(RELEASE)=%,%,$(filter $(RELEASE)=%,$(1)))

GRADE_BUILDS   := 1.2=grade1250 1.3=spares1250 1.4=power1250 1.5=compact 1.6=compact1333 1.7=ready1250
GRADE_CONFIGS  := 1.2=config_1250 1.3=config_1250_spares 1.4=config_1250_power 1.5=config_compact \
                  1.6=config_compact_1333 1.7=config_1250_ready
GRADE_SYNTHS   := 1.2=grade1250 1.3=grade1250 1.4=power1250 1.5=power1250 1.6=compact1333 1.7=ready1250
GRADE_SOURCES  := 1.2=$(BROADCAST_SRC) 1.3=$(BROADCAST_SRC) 1.4=$(POWER_SRC) 1.5=$(POWER_SRC) 1.6=$(READY_SRC) \
                  1.7=$(READY_SRC)

ifneq ($(filter 1.2 1.3 1.4 1.5 1.6 1.7,$(RELEASE)),)
  CLK_PERIOD  := $(if $(filter 1.6,$(RELEASE)),750,800)
  BUILD       := build/$(call release_value,$(GRADE_BUILDS))
  FLOW_CONFIG := flow/$(call release_value,$(GRADE_CONFIGS)).mk
  SYNTH_DIR   := build/$(call release_value,$(GRADE_SYNTHS))/synth
  SYNTH_RTL   := $(addprefix $(call release_value,$(GRADE_SOURCES))/,$(RTL))
  export CLK_PERIOD_PS := $(CLK_PERIOD)
  export TIMER_TCL     := $(FLOW_TIMER_TCL)
  GRADE_ARGS  := PLATFORM_TCL=$(FLOW_TIMER_TCL)
  SLOT_INPUTS := flow/floorplan_1250.tcl build/flow/results/asap7/$(DESIGN)/base/8_recover.def \
                 $(if $(filter 1.5 1.6,$(RELEASE)),flow/floorplan_compact.tcl flow/config_1250_power.mk \
                   flow/config_1250.mk) $(if $(filter 1.6,$(RELEASE)),flow/config_compact.mk) \
                 $(if $(filter 1.7,$(RELEASE)),flow/config_1250_power.mk flow/config_1250.mk)
  CTS_INPUTS  := flow/cts_1250.tcl
  PLACE_INPUTS := $(if $(filter 1.3 1.4 1.5 1.6 1.7,$(RELEASE)),flow/spares.tcl flow/config_1250_spares.mk)
else
  CLK_PERIOD  := 889
  BUILD       := build/flow
  FLOW_CONFIG := flow/config.mk
  SYNTH_DIR   := $(BUILD)/synth
  SYNTH_RTL   := $(RTL)
  unexport CLK_PERIOD_PS TIMER_TCL
endif

# Release 1.5's sign-off holds its ports and pin order to release 1.4's
# DEF, which a clean checkout builds first
POWER_DEF := build/power1250/results/asap7/$(DESIGN)/base/8_recover.def

ifeq ($(RELEASE),1.5)
$(POWER_DEF):
	$(MAKE) --no-print-directory RELEASE=1.4 $@
endif

# Release 1.6's sign-off holds its ports, pins, pin order and outline to
# release 1.5's DEF
COMPACT_DEF := build/compact/results/asap7/$(DESIGN)/base/8_recover.def

ifeq ($(RELEASE),1.6)
$(COMPACT_DEF):
	$(MAKE) --no-print-directory RELEASE=1.5 $@
endif

# The grade's floorplan takes its pins from 1.0's recovered layout. The
# 1.125 GHz grade's make passes none of the grade's settings on, or a
# 1.0 build called from here would be made at the grade's period.
ifneq ($(filter 1.2 1.3 1.4 1.5 1.6 1.7,$(RELEASE)),)
build/flow/results/asap7/$(DESIGN)/base/8_recover.def:
	$(MAKE) --no-print-directory RELEASE=1.0 $@
endif

NETLIST   := $(SYNTH_DIR)/$(DESIGN).v
RESULTS   := $(BUILD)/results/asap7/$(DESIGN)/base
LOGS      := $(BUILD)/logs/asap7/$(DESIGN)/base
REPORTS   := $(BUILD)/reports/asap7/$(DESIGN)/base

RELEASE_OUT     := build/signoff/$(SIGNOFF_NAME)
RELEASE_REPORTS := $(REPORTS)/$(LAYOUT)

KLAYOUT   := klayout

# The specification's Vt mix, in percent of the cells without taps,
# fillers and decap cells
SLVT_MAX_PCT := 35
RVT_MIN_PCT  := 30

# The flow's Makefile names its steps as goals of one call in the order
# they run, so its calls run one job at a time even under make -j
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(BUILD) \
         SYNTH_NETLIST_FILES=$(CURDIR)/$(NETLIST) $(ORFS_TOOL_ARGS) $(GRADE_ARGS)

.PHONY: synth floorplan place cts grt route final eco recover ci-place place-checks \
        check-floorplan test-check-floorplan equivalence early image layout-image vt-report \
        clock-report scan-sim scan-sim-test xcheck own-checks signoff handoff clean

# ======================================================================
# Stages
# ======================================================================

# make RELEASE=R alone builds that release's layout, a database a stage
.DEFAULT_GOAL := release-layout

# The die of the last of the given settings files that sets DIE_AREA
die_area = $(shell sed -n 's/^export DIE_AREA *= *//p' $(1) | tail -1)

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
final: $(RESULTS)/6_final.odb $(RESULTS)/6_final.gds
eco: $(RESULTS)/7_eco.odb
recover: $(RESULTS)/8_recover.odb $(RESULTS)/8_recover.gds

# Synthesis of a rule's RTL prerequisites, in order, into its SYNTH_DIR,
# with SYNTH_ENV before it
define synthesize
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) DESIGN_TOP=$(DESIGN) RTL_FILES="$(abspath $(filter %.sv,$^))" SYNTH_SDC=$(CURDIR)/$(FLOW_SDC) \
	  SYNTH_DIR=$(CURDIR)/$(SYNTH_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(THREADS) \
	  $(SYNTH_TOOL) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
endef

$(NETLIST): $(SYNTH_RTL) $(FLOW_SDC) tools/synth.tcl
	$(synthesize)

# The netlist takes the place of the flow's own synthesis
$(RESULTS)/1_synth.odb: $(NETLIST)
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(FLOW_CONFIG) flow/config.mk flow/parasitics.tcl \
                            flow/outline.tcl flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl $(SLOT_INPUTS)
	$(ORFS) do-floorplan

$(RESULTS)/3_3_place_gp.odb: $(RESULTS)/2_floorplan.odb flow/anchors.tcl flow/scan_stitch.tcl flow/anchors_release.tcl \
                             $(PLACE_INPUTS)
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(RESULTS)/3_place.odb: $(RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb flow/cts.tcl flow/cts_repair.tcl $(CTS_INPUTS)
	$(ORFS) do-cts

# Ideas are judged at global routing, and detailed routing starts from
# its database
$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb
	$(ORFS) do-5_1_grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.odb: $(RESULTS)/5_route.odb
	$(ORFS) do-finish

ORFS_RUN     = $(ORFS) run RUN_SCRIPT=$(CURDIR)/$< RUN_LOG_NAME_STEM=$(basename $(notdir $@)) \
                 SLVT_MAX_PCT=$(SLVT_MAX_PCT) RVT_MIN_PCT=$(RVT_MIN_PCT) > /dev/null \
                 || (tail -30 $(LOGS)/$(basename $(notdir $@)).log; exit 1)

# The ECO reads the extraction of the database that it repairs, which
# the final stage writes
$(RESULTS)/6_final.spef: $(RESULTS)/6_final.odb ;

$(RESULTS)/7_eco.odb: flow/eco.tcl $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef \
                      $(if $(filter 1.5 1.6,$(RELEASE)),flow/eco_port_leaves.tcl flow/port_registers.tcl)
	$(ORFS_RUN)
	grep "^ECO" $(LOGS)/7_eco.log

$(RESULTS)/8_recover.odb: flow/vt_recover.tcl $(RESULTS)/7_eco.odb
	$(ORFS_RUN)
	grep "^Recovery" $(LOGS)/8_recover.log

# The port registers' clock on the final database as the port-leaf ECO
# measures it, with both corners loaded, beside the clock report's
# figures of one corner a session
.PHONY: port-leaf-target

port-leaf-target: scripts/port_leaf_measure.tcl flow/port_registers.tcl $(RESULTS)/8_recover.odb
	$(ORFS_RUN)
	grep "^Port leaves" $(LOGS)/port-leaf-target.log

# Each stage writes its own DEF, without the reserved M7 obstructions
$(RESULTS)/6_final.def: $(RESULTS)/6_final.odb ;
$(RESULTS)/7_eco.def: $(RESULTS)/7_eco.odb ;
$(RESULTS)/8_recover.def: $(RESULTS)/8_recover.odb ;

# The macros have no layout and stay empty cells. The technology file
# finds its LEF files from the results folder, where the DEF lies.
CELL_GDS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LYT      := $(BUILD)/objects/asap7/$(DESIGN)/base/klayout.lyt

$(LYT): $(FLOW_CONFIG) flow/config.mk
	$(ORFS) do-klayout_tech do-klayout

$(RESULTS)/%.gds: $(RESULTS)/%.def $(LYT)
	GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(DESIGN) -rd in_def=$(CURDIR)/$< \
	  -rd in_files="$(CELL_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(CURDIR)/$@ \
	  -rd tech_file=$(CURDIR)/$(LYT) -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/$*_gds.log 2>&1 \
	  || (tail -20 $(LOGS)/$*_gds.log; exit 1)
	! grep -q ERROR $(LOGS)/$*_gds.log

# ======================================================================
# Layout views for checks
# ======================================================================

$(RESULTS)/%.def: $(RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_SCRIPT) $(FLOW_HOME)/scripts/write_def.tcl

$(BUILD)/%.png: $(RESULTS)/%.def scripts/layout_image.tcl flow/read_layout.tcl
	DEF_FILE=$(CURDIR)/$< IMAGE_FILE=$(CURDIR)/$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(IMAGE_SCRIPT) scripts/layout_image.tcl

image: $(BUILD)/3_3_place_gp.png

# The pictures of the README, from each grade's signed-off layout, in 64
# colours to stay under 300 kB
LAYOUT_PICTURE := doc/layout$(call release_value,1.2=_1250 1.4=_power 1.5=_compact 1.6=_compact_1333 1.7=_1250_ready).png

layout-image: $(BUILD)/$(LAYOUT).png
	convert $< -resize 900x -colors 64 png8:$(LAYOUT_PICTURE)
	test $$(stat -c %s $(LAYOUT_PICTURE)) -lt 300000

# ======================================================================
# Project checks of the final layout
# ======================================================================

VT_LOG = $(PNR_SCRIPT) scripts/vt_report.tcl > /dev/null

vt-report: $(foreach report,$(VT_REPORTS),$(REPORTS)/$(report).txt)
	cat $^

# The closed database is only measured against the specification's mix.
# The recovered one and the ECO's are held to it.
$(REPORTS)/vt_closed.txt: $(RESULTS)/7_eco.odb scripts/vt_report.tcl flow/corner_libraries.tcl
	ODB_FILE=$< REPORT_FILE=$@ PLATFORM_DIR=$(PLATFORM_DIR) \
	  SLVT_MAX_PCT=$(SLVT_MAX_PCT) RVT_MIN_PCT=$(RVT_MIN_PCT) $(VT_LOG)

$(REPORTS)/vt_recovered.txt: $(RESULTS)/8_recover.odb
$(REPORTS)/vt_broadcast.txt: $(RESULTS)/9_broadcast.odb
$(REPORTS)/vt_jobstart.txt: $(RESULTS)/9_jobstart.odb

$(REPORTS)/vt_recovered.txt $(REPORTS)/vt_broadcast.txt $(REPORTS)/vt_jobstart.txt: scripts/vt_report.tcl \
                                                                                 flow/corner_libraries.tcl
	ODB_FILE=$(filter %.odb,$^) REPORT_FILE=$@.new PLATFORM_DIR=$(PLATFORM_DIR) VT_HOLD=1 \
	  SLVT_MAX_PCT=$(SLVT_MAX_PCT) RVT_MIN_PCT=$(RVT_MIN_PCT) $(VT_LOG) || (cat $@.new; exit 1)
	mv $@.new $@

# Each corner and mode is timed in a session of its own
CLOCK_REPORTS := $(foreach corner,SS FF,$(foreach mode,func shift,$(RELEASE_REPORTS)/clock_$(corner)_$(mode).txt))

clock-report: $(CLOCK_REPORTS)
	cat $^

$(RELEASE_REPORTS)/clock_%.txt: $(RESULTS)/$(LAYOUT).odb scripts/clock_report.tcl flow/corner_libraries.tcl \
                        flow/read_layout.tcl constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
	mkdir -p $(dir $@)
	ODB_FILE=$< SPEF_FILE=$(RESULTS)/$(LAYOUT).spef CORNER=$(word 1,$(subst _, ,$*)) \
	  MODE=$(word 2,$(subst _, ,$*)) REPORT_FILE=$@.new PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_SCRIPT) scripts/clock_report.tcl > $(LOGS)/$(LAYOUT)_clock_$*.log 2>&1 \
	  || (tail -20 $(LOGS)/$(LAYOUT)_clock_$*.log; exit 1)
	mv $@.new $@

# The report must refuse a clock that the constraints do not define
.PHONY: clock-report-test
clock-report-test: $(RESULTS)/$(LAYOUT).odb scripts/clock_report.tcl
	rm -f $(RELEASE_REPORTS)/clock_test.txt
	! ODB_FILE=$< SPEF_FILE=$(RESULTS)/$(LAYOUT).spef CORNER=SS MODE=func CLOCKS=no_such_clock \
	  REPORT_FILE=$(RELEASE_REPORTS)/clock_test.txt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_SCRIPT) scripts/clock_report.tcl > $(LOGS)/$(LAYOUT)_clock_test.log 2>&1
	grep -q "ERROR: no clock no_such_clock" $(LOGS)/$(LAYOUT)_clock_test.log
	test ! -e $(RELEASE_REPORTS)/clock_test.txt
	@echo "clock-report-test: the report refused a missing clock"

# The top level balances its fabric to the block's mean clk arrival,
# which the grade must hold within 10 ps of 1.0's at SS and FF, in ps.
# The specification gives the sign-off's mean over the flip-flops of
# run 009. The port registers are held to 1.0's mean as this report
# gives it on the run 009 layout, where they arrive about 4 ps later.
CLK_ARRIVAL_SS_PS        := 339.3
CLK_ARRIVAL_FF_PS        := 184.1
CLK_PORT_ARRIVAL_SS_PS   := 341.9
CLK_PORT_ARRIVAL_FF_PS   := 186.9
CLK_ARRIVAL_TOLERANCE_PS := 10
CLK_ARRIVAL_RULE          = --tolerance $(CLK_ARRIVAL_TOLERANCE_PS)

# The compact slot's row is balanced anew, to no later a tree than
# release 1.4's (run 022, this report), with the port registers spread
# no wider at SS
ifeq ($(RELEASE),1.5)
  CLK_ARRIVAL_SS_PS      := 342.3
  CLK_ARRIVAL_FF_PS      := 192.8
  CLK_PORT_ARRIVAL_SS_PS := 339.1
  CLK_PORT_ARRIVAL_FF_PS := 194.0
  CLK_ARRIVAL_RULE        = --not-later --max-spread SS 16.7
  ARRIVAL_WORDS          := later than
# The 1.333 GHz grade drops into the compact slot's row, so the port
# registers are held within the tolerance of release 1.5's mean (run
# 029, this report) and spread no wider at SS and FF. The flip-flops'
# mean is printed beside release 1.5's and not held. Each port group
# must keep positive slack in the row: its sign-off slack, setup at SS
# and hold at FF, less the distance of the port registers' mean from
# release 1.5's.
else ifeq ($(RELEASE),1.6)
  CLK_ARRIVAL_SS_PS      := 338.6
  CLK_ARRIVAL_FF_PS      := 191.4
  CLK_PORT_ARRIVAL_SS_PS := 337.1
  CLK_PORT_ARRIVAL_FF_PS := 192.0
  CLK_ARRIVAL_RULE        = --tolerance $(CLK_ARRIVAL_TOLERANCE_PS) --ports-only --max-spread SS 16.7 \
                            --max-spread FF 16.7
  ARRIVAL_GROUPS         := $(RELEASE_REPORTS)/path_groups.txt
  ARRIVAL_ROW             = --path-groups $(1) --port-groups din din_ready dout "dout_ready load, pop" scan_in scan_out
  ARRIVAL_WORDS          := from
else
  ARRIVAL_WORDS          := from
endif

.PHONY: clock-arrival clock-arrival-test

ARRIVAL_REPORTS := $(RELEASE_REPORTS)/clock_SS_func.txt $(RELEASE_REPORTS)/clock_FF_func.txt
CLOCK_ARRIVAL    = python3 scripts/clock_arrival.py $(CLK_ARRIVAL_RULE)
ARRIVAL_SS       = --report SS $(CLK_ARRIVAL_SS_PS) $(CLK_PORT_ARRIVAL_SS_PS)
ARRIVAL_FF       = --report FF $(CLK_ARRIVAL_FF_PS) $(CLK_PORT_ARRIVAL_FF_PS)

clock-arrival: $(ARRIVAL_REPORTS) $(ARRIVAL_GROUPS) scripts/clock_arrival.py
	$(CLOCK_ARRIVAL) $(ARRIVAL_SS) $(word 1,$(ARRIVAL_REPORTS)) $(ARRIVAL_FF) $(word 2,$(ARRIVAL_REPORTS)) \
	  $(call ARRIVAL_ROW,$(ARRIVAL_GROUPS))

# The check must refuse means 1 ps outside the tolerance and a report
# without the port registers' mean, and in 1.6 a spread 0.1 ps too wide
# at FF, a port group whose sign-off slack is 0.1 ps below the shift
# and a path-group table without one of the port groups
ARRIVAL_TEST := $(BUILD)/clock_arrival_test

clock-arrival-test: $(ARRIVAL_REPORTS) $(ARRIVAL_GROUPS) scripts/clock_arrival.py tests/cases/clock_arrival_moved.awk \
                    tests/cases/clock_spread_wide.awk tests/cases/path_groups_din_lowered.awk
	rm -rf $(ARRIVAL_TEST)
	mkdir -p $(ARRIVAL_TEST)
	awk -v flops=$(CLK_ARRIVAL_SS_PS) -v ports=$(CLK_PORT_ARRIVAL_SS_PS) -v tolerance=$(CLK_ARRIVAL_TOLERANCE_PS) \
	  -f tests/cases/clock_arrival_moved.awk $(word 1,$(ARRIVAL_REPORTS)) > $(ARRIVAL_TEST)/late_SS.txt
	! $(CLOCK_ARRIVAL) $(ARRIVAL_SS) $(ARRIVAL_TEST)/late_SS.txt $(ARRIVAL_FF) $(word 2,$(ARRIVAL_REPORTS)) \
	  > $(ARRIVAL_TEST)/late.txt
ifneq ($(RELEASE),1.6)
	grep -q "^FAIL SS mean clk arrival at the flip-flops .* ps $(ARRIVAL_WORDS) $(CLK_ARRIVAL_SS_PS)$$" $(ARRIVAL_TEST)/late.txt
endif
	grep -q "^FAIL SS mean clk arrival at the port registers .* ps $(ARRIVAL_WORDS) $(CLK_PORT_ARRIVAL_SS_PS)$$" \
	  $(ARRIVAL_TEST)/late.txt
	grep -v "^Mean arrival at the port registers" $(word 2,$(ARRIVAL_REPORTS)) > $(ARRIVAL_TEST)/lacking_FF.txt
	! $(CLOCK_ARRIVAL) $(ARRIVAL_SS) $(word 1,$(ARRIVAL_REPORTS)) $(ARRIVAL_FF) $(ARRIVAL_TEST)/lacking_FF.txt \
	  > $(ARRIVAL_TEST)/lacking.txt
	grep -q "^FAIL FF report .* has no mean arrival at the port registers" $(ARRIVAL_TEST)/lacking.txt
ifneq ($(filter 1.5 1.6,$(RELEASE)),)
	awk -v limit=16.7 -f tests/cases/clock_spread_wide.awk $(word 1,$(ARRIVAL_REPORTS)) > $(ARRIVAL_TEST)/wide_SS.txt
	! $(CLOCK_ARRIVAL) $(ARRIVAL_SS) $(ARRIVAL_TEST)/wide_SS.txt $(ARRIVAL_FF) $(word 2,$(ARRIVAL_REPORTS)) \
	  > $(ARRIVAL_TEST)/wide.txt
	grep -q "^FAIL SS port-register spread of clk 16.8 ps, wider than 16.7$$" $(ARRIVAL_TEST)/wide.txt
endif
ifeq ($(RELEASE),1.6)
	awk -v limit=16.7 -f tests/cases/clock_spread_wide.awk $(word 2,$(ARRIVAL_REPORTS)) > $(ARRIVAL_TEST)/wide_FF.txt
	! $(CLOCK_ARRIVAL) $(ARRIVAL_SS) $(word 1,$(ARRIVAL_REPORTS)) $(ARRIVAL_FF) $(ARRIVAL_TEST)/wide_FF.txt \
	  > $(ARRIVAL_TEST)/wide_at_FF.txt
	grep -q "^FAIL FF port-register spread of clk 16.8 ps, wider than 16.7$$" $(ARRIVAL_TEST)/wide_at_FF.txt
	$(CLOCK_ARRIVAL) $(ARRIVAL_SS) $(word 1,$(ARRIVAL_REPORTS)) $(ARRIVAL_FF) $(word 2,$(ARRIVAL_REPORTS)) \
	  $(call ARRIVAL_ROW,$(ARRIVAL_GROUPS)) > $(ARRIVAL_TEST)/candidate.txt || true
	awk -v group=din -v check=setup -v corner=SS -f tests/cases/path_groups_din_lowered.awk \
	  $(ARRIVAL_TEST)/candidate.txt $(ARRIVAL_GROUPS) > $(ARRIVAL_TEST)/din_lowered.txt
	! $(CLOCK_ARRIVAL) $(ARRIVAL_SS) $(word 1,$(ARRIVAL_REPORTS)) $(ARRIVAL_FF) $(word 2,$(ARRIVAL_REPORTS)) \
	  $(call ARRIVAL_ROW,$(ARRIVAL_TEST)/din_lowered.txt) > $(ARRIVAL_TEST)/lowered.txt
	grep -q "^FAIL SS setup slack of din in the row -0.1 ps, sign-off .* ps less shift .* ps$$" $(ARRIVAL_TEST)/lowered.txt
	grep -v "^din_ready " $(ARRIVAL_GROUPS) > $(ARRIVAL_TEST)/groups_lacking.txt
	! $(CLOCK_ARRIVAL) $(ARRIVAL_SS) $(word 1,$(ARRIVAL_REPORTS)) $(ARRIVAL_FF) $(word 2,$(ARRIVAL_REPORTS)) \
	  $(call ARRIVAL_ROW,$(ARRIVAL_TEST)/groups_lacking.txt) > $(ARRIVAL_TEST)/group_missing.txt
	grep -q "^FAIL 0 rows of group din_ready in section 'func, setup at SS' of $(ARRIVAL_TEST)/groups_lacking.txt$$" \
	  $(ARRIVAL_TEST)/group_missing.txt
	@echo "clock-arrival-test: in 1.6 the check also refused a wide spread at FF, din below the shift and a" \
	  "table without din_ready"
endif
	@echo "clock-arrival-test: the check refused moved means, a report without one and, in 1.5 and 1.6, a" \
	  "wide spread at SS"

# Static IR drop of each rail in the release's sign-off, in percent of
# the supply, held to release 1.5's drops as run 029's report gives them
# (1.44% and 1.37% rounded), since the top level was given 3% less
# those. The block current of each rail comes from the sign-off's IR
# logs, for the integration notes' figure per instance.
.PHONY: ir-rails ir-rails-test

IR_LIMITS := VDD=1.4374 VSS=1.3719
IR_RAILS   = python3 scripts/ir_rails.py $(addprefix --limit ,$(IR_LIMITS))
IR_TEST   := $(BUILD)/ir_rails_test

ir-rails: $(RELEASE_OUT)/report.json scripts/ir_rails.py
	$(IR_RAILS) --report $<

# The check must refuse a VSS drop 0.01 points over its limit, a report
# without the VDD item and a missing report
ir-rails-test: $(RELEASE_OUT)/report.json scripts/ir_rails.py tests/cases/ir_report_edit.py
	rm -rf $(IR_TEST)
	mkdir -p $(IR_TEST)
	python3 tests/cases/ir_report_edit.py $< $(IR_TEST)/vss_high.json --drop VSS=1.38
	! $(IR_RAILS) --report $(IR_TEST)/vss_high.json > $(IR_TEST)/vss_high.txt
	grep -q "^FAIL VSS drop 1.3800 %, above 1.3719 %$$" $(IR_TEST)/vss_high.txt
	python3 tests/cases/ir_report_edit.py $< $(IR_TEST)/vdd_removed.json --remove VDD
	! $(IR_RAILS) --report $(IR_TEST)/vdd_removed.json > $(IR_TEST)/vdd_removed.txt
	grep -q "^FAIL no item drop/VDD in the ir check of $(IR_TEST)/vdd_removed.json$$" $(IR_TEST)/vdd_removed.txt
	! $(IR_RAILS) --report $(IR_TEST)/missing.json > $(IR_TEST)/missing.txt
	grep -q "^FAIL sign-off report $(IR_TEST)/missing.json unreadable" $(IR_TEST)/missing.txt
	@echo "ir-rails-test: the check refused a VSS drop over its limit, a report without VDD and no report"

# Worst slack by path group, both modes at SS and FF, each in a session
# of its own. The sign-off's extraction is timed from the DEF in the
# sign-off's own timer, with its copies of the sequential libraries,
# because the layout tool's timer gave 27 ps less on one path of the
# linear layer. The flow's extraction is timed in the layout tool.
.PHONY: path-groups path-groups-test

SIGNOFF_TIMER  = openroad -exit -no_init -no_splash -threads $(THREADS)
SIGNOFF_SEQ   := $(RELEASE_OUT)/liberty$(PLATFORM_DIR)/lib/NLDM
GROUP_DIR     := $(RELEASE_REPORTS)/path_groups
GROUP_TABLES   = python3 scripts/path_groups.py --sessions $(GROUP_DIR) --signoff $(RELEASE_OUT) --config flow/config.mk
GROUP_SESSIONS := $(foreach mode,func shift,$(foreach corner,SS FF,$(foreach source,signoff flow,\
                    $(GROUP_DIR)/$(mode)_$(corner)_$(source).tsv)))
GROUP_PATHS   := $(GROUP_DIR)/func_SS_signoff_paths.tsv

path-groups: $(RELEASE_REPORTS)/path_groups.txt
	cat $<

$(RELEASE_REPORTS)/path_groups.txt: $(GROUP_SESSIONS) $(GROUP_PATHS) scripts/path_groups.py flow/config.mk \
                                    $(RELEASE_OUT)/report.json
	$(GROUP_TABLES) > $@.new || (cat $@.new; exit 1)
	mv $@.new $@

# The sign-off session of func at SS also writes the worst setup path
# of each group in parts
$(GROUP_DIR)/%_signoff.tsv $(GROUP_DIR)/%_signoff_paths.tsv: $(RESULTS)/$(LAYOUT).def $(RELEASE_OUT)/report.json \
                            scripts/path_groups.tcl flow/corner_libraries.tcl flow/read_layout.tcl \
                            constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
	mkdir -p $(GROUP_DIR)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) DEF_FILE=$< \
	  SPEF_FILE=$(RELEASE_OUT)/parasitics/$(word 2,$(subst _, ,$*)).spef SEQ_LIBERTY_DIR=$(SIGNOFF_SEQ) \
	  REPORT_FILE=$(GROUP_DIR)/$*_signoff.tsv.new $(if $(filter func_SS,$*),PATHS_FILE=$(GROUP_PATHS).new) \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(SIGNOFF_TIMER) scripts/path_groups.tcl \
	  > $(LOGS)/$(LAYOUT)_path_groups_$*_signoff.log 2>&1 || (tail -20 $(LOGS)/$(LAYOUT)_path_groups_$*_signoff.log; exit 1)
	$(if $(filter func_SS,$*),mv $(GROUP_PATHS).new $(GROUP_PATHS))
	mv $(GROUP_DIR)/$*_signoff.tsv.new $(GROUP_DIR)/$*_signoff.tsv

$(GROUP_DIR)/%_flow.tsv: $(RESULTS)/$(LAYOUT).odb scripts/path_groups.tcl flow/corner_libraries.tcl flow/read_layout.tcl \
                         constraints/$(DESIGN)_func.sdc constraints/$(DESIGN)_shift.sdc
	mkdir -p $(GROUP_DIR)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) ODB_FILE=$< \
	  SPEF_FILE=$(RESULTS)/$(LAYOUT).spef REPORT_FILE=$@.new PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_SCRIPT) scripts/path_groups.tcl > $(LOGS)/$(LAYOUT)_path_groups_$*_flow.log 2>&1 \
	  || (tail -20 $(LOGS)/$(LAYOUT)_path_groups_$*_flow.log; exit 1)
	mv $@.new $@

# The check must refuse a group that a renamed register leaves empty,
# endpoints that no group holds, timing that is not the sign-off's, a
# missing breakdown of the worst paths and a path whose parts miss its
# slack
GROUP_TEST     := $(BUILD)/path_groups_test
GROUP_TEST_RUN  = MODE=func CORNER=SS ODB_FILE=$(RESULTS)/$(LAYOUT).odb SPEF_FILE=$(RESULTS)/$(LAYOUT).spef \
                  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_SCRIPT) scripts/path_groups.tcl

path-groups-test: $(RESULTS)/$(LAYOUT).odb $(GROUP_SESSIONS) $(GROUP_PATHS) tests/cases/path_groups_wire_changed.awk
	rm -rf $(GROUP_TEST)
	mkdir -p $(GROUP_TEST)
	! GROUP_CHANGES=tests/cases/path_groups_renamed.tcl REPORT_FILE=$(GROUP_TEST)/renamed.tsv \
	  $(GROUP_TEST_RUN) > $(GROUP_TEST)/renamed.log 2>&1
	grep -q "FAIL group lane 1 operand select: .*a_reg.* matches nothing" $(GROUP_TEST)/renamed.log
	! GROUP_CHANGES=tests/cases/path_groups_unclaimed.tcl REPORT_FILE=$(GROUP_TEST)/unclaimed.tsv \
	  $(GROUP_TEST_RUN) > $(GROUP_TEST)/unclaimed.log 2>&1
	grep -q "FAIL setup: [0-9]* path ends in no group" $(GROUP_TEST)/unclaimed.log
	! $(GROUP_TABLES) --compare flow > $(GROUP_TEST)/compare.txt
	grep -q "FAIL worst setup func SS" $(GROUP_TEST)/compare.txt
	grep -q "FAIL worst setup shift SS" $(GROUP_TEST)/compare.txt
	! $(GROUP_TABLES) --paths $(GROUP_TEST)/missing.tsv > $(GROUP_TEST)/missing.txt 2>&1
	grep -q "FAIL $(GROUP_TEST)/missing.tsv is missing" $(GROUP_TEST)/missing.txt
	awk -f tests/cases/path_groups_wire_changed.awk $(GROUP_PATHS) > $(GROUP_TEST)/wire_changed.tsv
	! $(GROUP_TABLES) --paths $(GROUP_TEST)/wire_changed.tsv > $(GROUP_TEST)/wire_changed.txt
	grep -q "FAIL worst path of linear layer: the parts add up to" $(GROUP_TEST)/wire_changed.txt
	@echo "path-groups-test: the check refused an empty group, unclaimed endpoints, other timing," \
	  "a missing breakdown and a path whose parts miss its slack"

# Worst slack of the final layout with the layout tool's delay for
# inputs that switch together on and off, each corner, mode and setting
# in a session of its own, on the sign-off's parasitics
.PHONY: joint-inputs

JOINT_REPORTS := $(foreach mode,func shift,$(foreach corner,SS FF,$(foreach joint,0 1,\
                   $(RELEASE_REPORTS)/joint_inputs/$(mode)_$(corner)_$(joint).txt)))

joint-inputs: $(JOINT_REPORTS)
	cat $^

$(RELEASE_REPORTS)/joint_inputs/%.txt: $(RESULTS)/$(LAYOUT).def $(RELEASE_OUT)/report.json tools/joint_inputs_slack.tcl \
                                       flow/corner_libraries.tcl flow/read_layout.tcl
	mkdir -p $(dir $@)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) JOINT_INPUTS=$(word 3,$(subst _, ,$*)) \
	  DEF_FILE=$< SPEF_FILE=$(RELEASE_OUT)/parasitics/$(word 2,$(subst _, ,$*)).spef SEQ_LIBERTY_DIR=$(SIGNOFF_SEQ) \
	  REPORT_FILE=$@.new PLATFORM_DIR=$(PLATFORM_DIR) $(JOINT_SLACK) > $(LOGS)/$(LAYOUT)_joint_inputs_$*.log 2>&1 \
	  || (tail -20 $(LOGS)/$(LAYOUT)_joint_inputs_$*.log; exit 1)
	mv $@.new $@

# Worst func setup path at SS of each path group with that delay, and
# the arcs that take it. Each setting chooses the paths in a session of
# its own and times them again with the other setting.
.PHONY: joint-inputs-paths joint-inputs-paths-test

JOINT_DIR     := $(RELEASE_REPORTS)/joint_inputs
JOINT_PATHS    = $(PNR_SCRIPT) tools/joint_inputs_paths.tcl
JOINT_COMPARE  = python3 scripts/joint_inputs_compare.py --reports $(JOINT_DIR)

joint-inputs-paths: $(JOINT_DIR)/paths.txt
	cat $<

$(JOINT_DIR)/paths.txt: $(JOINT_DIR)/func_SS_1_paths.rpt $(JOINT_DIR)/func_SS_1_groups.tsv $(JOINT_DIR)/func_SS_0_groups.tsv \
                        $(JOINT_DIR)/func_SS_1.txt $(JOINT_DIR)/func_SS_0.txt scripts/joint_inputs_compare.py \
                        scripts/path_groups.py
	$(JOINT_COMPARE) > $@.new || (cat $@.new; exit 1)
	mv $@.new $@

$(JOINT_DIR)/func_SS_%_paths.rpt $(JOINT_DIR)/func_SS_%_groups.tsv: $(RESULTS)/$(LAYOUT).def $(RELEASE_OUT)/report.json \
                             tools/joint_inputs_paths.tcl scripts/path_groups.tcl flow/corner_libraries.tcl \
                             flow/read_layout.tcl constraints/$(DESIGN)_func.sdc
	mkdir -p $(JOINT_DIR)
	MODE=func CORNER=SS JOINT_INPUTS=$* DEF_FILE=$< SPEF_FILE=$(RELEASE_OUT)/parasitics/SS.spef \
	  SEQ_LIBERTY_DIR=$(SIGNOFF_SEQ) REPORT_FILE=$(JOINT_DIR)/func_SS_$*_paths.rpt.new \
	  GROUPS_FILE=$(JOINT_DIR)/func_SS_$*_groups.tsv.new PLATFORM_DIR=$(PLATFORM_DIR) $(JOINT_PATHS) \
	  > $(LOGS)/$(LAYOUT)_joint_inputs_paths_$*.log 2>&1 || (tail -20 $(LOGS)/$(LAYOUT)_joint_inputs_paths_$*.log; exit 1)
	mv $(JOINT_DIR)/func_SS_$*_groups.tsv.new $(JOINT_DIR)/func_SS_$*_groups.tsv
	mv $(JOINT_DIR)/func_SS_$*_paths.rpt.new $(JOINT_DIR)/func_SS_$*_paths.rpt

# The comparer must refuse a path report with a row cut short and one
# that lacks a group
JOINT_TEST := $(BUILD)/joint_inputs_paths_test

joint-inputs-paths-test: $(JOINT_DIR)/paths.txt tests/cases/joint_inputs_row_cut.awk \
                         tests/cases/joint_inputs_group_dropped.awk
	rm -rf $(JOINT_TEST)
	mkdir -p $(JOINT_TEST)
	awk -f tests/cases/joint_inputs_row_cut.awk $(JOINT_DIR)/func_SS_1_paths.rpt > $(JOINT_TEST)/row_cut.rpt
	! $(JOINT_COMPARE) --paths $(JOINT_TEST)/row_cut.rpt > $(JOINT_TEST)/row_cut.txt 2>&1
	grep -q "^FAIL $(JOINT_TEST)/row_cut.rpt:[0-9]*: unparsed line$$" $(JOINT_TEST)/row_cut.txt
	awk -f tests/cases/joint_inputs_group_dropped.awk $(JOINT_DIR)/func_SS_1_paths.rpt > $(JOINT_TEST)/dropped.rpt
	! $(JOINT_COMPARE) --paths $(JOINT_TEST)/dropped.rpt > $(JOINT_TEST)/dropped.txt 2>&1
	grep -q "^FAIL group linear layer: no path in $(JOINT_TEST)/dropped.rpt$$" $(JOINT_TEST)/dropped.txt
	@echo "joint-inputs-paths-test: the comparer refused a row cut short and a missing group"

# Standard-cell area of the final layout by class, with fill, decap and
# macros apart. Masters take their sizes from the kit's LEF files.
.PHONY: area-classes area-classes-test

AREA_CLASSES = python3 scripts/area_classes.py --lef-dir $(PLATFORM_DIR)/lef --netlist $(NETLIST)
AREA_TEST   := $(BUILD)/area_classes_test

area-classes: $(RELEASE_REPORTS)/area_classes.txt
	cat $<

$(RELEASE_REPORTS)/area_classes.txt: $(RESULTS)/$(LAYOUT).def $(NETLIST) scripts/area_classes.py
	mkdir -p $(dir $@)
	$(AREA_CLASSES) --def $< > $@.new || (cat $@.new; exit 1)
	mv $@.new $@

# The check must refuse an instance that fits no class, a master that no
# LEF holds, a DEF short of its component count and a missing netlist
area-classes-test: $(RESULTS)/$(LAYOUT).def $(NETLIST) scripts/area_classes.py tests/cases/area_classes_broken.sed
	rm -rf $(AREA_TEST)
	mkdir -p $(AREA_TEST)
	sed -f tests/cases/area_classes_broken.sed $< > $(AREA_TEST)/broken.def
	! $(AREA_CLASSES) --def $(AREA_TEST)/broken.def > $(AREA_TEST)/broken.txt
	grep -q "^FAIL instance stray_buffer ([^ ]*) fits no class$$" $(AREA_TEST)/broken.txt
	grep -q "^FAIL instance hold[0-9]* has the master BUFx2_ASAP7_75t_X, which no LEF of .* holds$$" \
	  $(AREA_TEST)/broken.txt
	grep -q "^FAIL DEF declares [0-9]* components, [0-9]* read$$" $(AREA_TEST)/broken.txt
	grep -q "^FAIL the classes add up to .*, the cells of the layout to " $(AREA_TEST)/broken.txt
	! python3 scripts/area_classes.py --lef-dir $(PLATFORM_DIR)/lef --netlist $(AREA_TEST)/absent.v --def $< \
	  > $(AREA_TEST)/absent.txt
	grep -q "^FAIL netlist $(AREA_TEST)/absent.v unreadable" $(AREA_TEST)/absent.txt
	@echo "area-classes-test: the check refused a cell of no class, an unknown master, a lost component" \
	  "and a missing netlist"

# ======================================================================
# Release 1.5: the compact slot
# ======================================================================

# No M7 shape of the final layout on a reserved track. The check must
# refuse a wire moved onto one.
.PHONY: reserved-tracks reserved-tracks-test supply-points supply-points-test congestion-regions \
        congestion-regions-test outline-trial group-worst-test unit-areas unit-areas-test

TECH_LEF        := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
RESERVED_TEST   := $(BUILD)/reserved_tracks_test

reserved-tracks: $(RESULTS)/$(LAYOUT).def scripts/check_reserved_tracks.py
	python3 scripts/check_reserved_tracks.py $< --lef $(TECH_LEF)

reserved-tracks-test: $(RESULTS)/$(LAYOUT).def scripts/check_reserved_tracks.py tests/cases/reserved_track_taken.awk
	rm -rf $(RESERVED_TEST)
	mkdir -p $(RESERVED_TEST)
	awk -f tests/cases/reserved_track_taken.awk $< > $(RESERVED_TEST)/track_taken.def
	! python3 scripts/check_reserved_tracks.py $(RESERVED_TEST)/track_taken.def --lef $(TECH_LEF) \
	  > $(RESERVED_TEST)/track_taken.txt
	grep -q "^FAIL net .* within .* of the reserved track" $(RESERVED_TEST)/track_taken.txt
	@echo "reserved-tracks-test: the check refused an M7 wire on a reserved track"

# The compact slot's supply points are written from its die, at the 1.0
# slot's pitch and offsets. The generator must give the 1.0 slot's own
# points and refuse them for another height.
SUPPLY_POINTS := python3 scripts/supply_points.py
COMPACT_DIE   := $(wordlist 3,4,$(call die_area,flow/config_compact.mk))

supply-points: scripts/supply_points.py flow/config_compact.mk
	$(SUPPLY_POINTS) --width $(word 1,$(COMPACT_DIE)) --height $(word 2,$(COMPACT_DIE)) \
	  --compare signoff/$(DESIGN)_compact_supply.toml

signoff/$(DESIGN)_compact_supply.toml: scripts/supply_points.py flow/config_compact.mk
	$(SUPPLY_POINTS) --width $(word 1,$(COMPACT_DIE)) --height $(word 2,$(COMPACT_DIE)) \
	  --name $(notdir $@) --slot "compact slot" > $@

supply-points-test: scripts/supply_points.py signoff/$(DESIGN)_slot_supply.toml
	$(SUPPLY_POINTS) --width 223.328 --height 139.590 --compare signoff/$(DESIGN)_slot_supply.toml
	! $(SUPPLY_POINTS) --width 223.328 --height 125.000 --compare signoff/$(DESIGN)_slot_supply.toml \
	  > $(BUILD)/supply_points_test.txt
	grep -q "^FAIL signoff/$(DESIGN)_slot_supply.toml: 84 VDD points, 63 generated" $(BUILD)/supply_points_test.txt
	@echo "supply-points-test: the generator gave the 1.0 slot's points and refused them for a lower die"

# Global route overflow by layer and region, from the global route
# step's database routed again with the flow's settings. The count must
# refuse a layer table with a row cut short.
CONGESTION_DIR  := $(REPORTS)/congestion
CONGESTION_READ  = python3 scripts/congestion_regions.py --def $(RESULTS)/2_floorplan.def

congestion-regions: $(CONGESTION_DIR)/regions.txt
	cat $<

$(CONGESTION_DIR)/regions.txt: $(RESULTS)/5_1_grt.odb $(RESULTS)/2_floorplan.def scripts/congestion_layers.tcl \
                               scripts/congestion_regions.py
	mkdir -p $(CONGESTION_DIR)
	ODB_FILE=$< REPORT_FILE=$(CONGESTION_DIR)/congestion.rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_SCRIPT) scripts/congestion_layers.tcl > $(CONGESTION_DIR)/route.log 2>&1 \
	  || (tail -20 $(CONGESTION_DIR)/route.log; exit 1)
	$(CONGESTION_READ) --report $(CONGESTION_DIR)/congestion.rpt --log $(CONGESTION_DIR)/route.log > $@.new \
	  || (cat $@.new; exit 1)
	mv $@.new $@

# An outline trial at global route: slack by path group at SS and FF on
# the global route's estimate, and the overflow by layer and region. A trial
# takes the command line of its layout (BUILD, DIE_AREA, CORE_AREA,
# PLACE_DENSITY), and its worst groups come from scripts/group_worst.py.
TRIAL_DIR := $(REPORTS)/trial

outline-trial: $(TRIAL_DIR)/func_SS.tsv $(TRIAL_DIR)/func_FF.tsv $(CONGESTION_DIR)/regions.txt scripts/group_worst.py
	python3 scripts/group_worst.py --check setup --rows 12 $(notdir $(BUILD))=$(TRIAL_DIR)/func_SS.tsv
	python3 scripts/group_worst.py --check hold --below 20 $(notdir $(BUILD))=$(TRIAL_DIR)/func_FF.tsv
	cat $(CONGESTION_DIR)/regions.txt

$(TRIAL_DIR)/func_%.tsv: $(RESULTS)/5_1_grt.odb scripts/path_groups.tcl flow/corner_libraries.tcl flow/read_layout.tcl \
                         flow/parasitics.tcl constraints/$(DESIGN)_func.sdc
	mkdir -p $(TRIAL_DIR)
	MODE=func CORNER=$* ODB_FILE=$< SPEF_FILE=estimate REPORT_FILE=$@.new PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_SCRIPT) scripts/path_groups.tcl > $(TRIAL_DIR)/func_$*.log 2>&1 || (tail -20 $(TRIAL_DIR)/func_$*.log; exit 1)
	mv $@.new $@

# Cell area by unit and region and the free area of each region, the
# density budget of the specification (section 13.3). The count must
# refuse a master that no LEF holds.
UNIT_AREAS = python3 scripts/unit_areas.py --lef-dir $(PLATFORM_DIR)/lef

unit-areas: $(RELEASE_REPORTS)/unit_areas.txt
	cat $<

$(RELEASE_REPORTS)/unit_areas.txt: $(RESULTS)/$(LAYOUT).def scripts/unit_areas.py scripts/congestion_regions.py
	mkdir -p $(dir $@)
	$(UNIT_AREAS) --def $< > $@.new || (cat $@.new; exit 1)
	mv $@.new $@

unit-areas-test: $(RESULTS)/$(LAYOUT).def scripts/unit_areas.py
	mkdir -p $(TRIAL_DIR)
	sed '0,/^\( *- hold[0-9]* \)[A-Za-z0-9_]*/s//\1BUFx2_ASAP7_75t_X/' $< > $(TRIAL_DIR)/unit_areas_broken.def
	! $(UNIT_AREAS) --def $(TRIAL_DIR)/unit_areas_broken.def > $(TRIAL_DIR)/unit_areas_broken.txt 2>&1
	grep -q "^FAIL component hold[0-9]* has the master BUFx2_ASAP7_75t_X, which no LEF holds$$" \
	  $(TRIAL_DIR)/unit_areas_broken.txt
	@echo "unit-areas-test: the count refused a master that no LEF holds"

# The table of worst groups must refuse a session with a line cut short
group-worst-test: $(GROUP_DIR)/func_SS_signoff.tsv scripts/group_worst.py
	mkdir -p $(TRIAL_DIR)
	awk '!/^#/ && !cut {print "setup\tlinear layer"; cut = 1; next} {print}' $< > $(TRIAL_DIR)/cut.tsv
	! python3 scripts/group_worst.py --check setup release=$< cut=$(TRIAL_DIR)/cut.tsv > $(TRIAL_DIR)/cut.txt 2>&1
	grep -q "^FAIL $(TRIAL_DIR)/cut.tsv:[0-9]*: unparsed line$$" $(TRIAL_DIR)/cut.txt
	@echo "group-worst-test: the table refused a session with a line cut short"

congestion-regions-test: $(CONGESTION_DIR)/regions.txt
	sed 's/^\(M4 .*\)\/ *[0-9]*$$/\1/' $(CONGESTION_DIR)/route.log > $(CONGESTION_DIR)/route_cut.log
	! $(CONGESTION_READ) --report $(CONGESTION_DIR)/congestion.rpt --log $(CONGESTION_DIR)/route_cut.log \
	  > $(CONGESTION_DIR)/cut.txt 2>&1
	grep -q "^FAIL .*route_cut.log: unparsed line in the congestion table" $(CONGESTION_DIR)/cut.txt
	@echo "congestion-regions-test: the count refused a layer table with a row cut short"

# Hooks for the scan shift simulation and the four-state simulation
SCAN_SIM = LAYOUT=$(LAYOUT) RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) \
             SCAN_BUILD=build/scan/$(RELEASE) scripts/scan_shift_sim.sh

scan-sim:
	test -x scripts/scan_shift_sim.sh || (echo "scan-sim: scripts/scan_shift_sim.sh is missing"; exit 1)
	$(SCAN_SIM)

# The scan check must refuse a wrong chain length
scan-sim-test:
	$(SCAN_SIM) --self-test

xcheck:
	SOURCES=$(SOURCES) $(XCHECK)

own-checks: check-floorplan vt-report clock-report clock-report-test path-groups path-groups-test \
            scan-sim scan-sim-test xcheck $(RELEASE_CHECKS)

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

# Release 1.0 is checked at global placement. The ECO's database and the
# grade's are checked again, whole, with the reserved M7 obstructions,
# since they are the layouts that the top level takes. CI_STAGE=place
# checks any release at global placement, as CI does.
CHECKED_DEF := $(if $(filter 1.0,$(RELEASE))$(filter place,$(CI_STAGE)),$(RESULTS)/3_3_place_gp.def,$(strip \
                 $(BUILD)/$(LAYOUT)_whole.def))

# The grade must fit 1.0's slot, so its outline, macros and signal pins
# are held to 1.0's recovered layout, and its utilization is only reported.
# The compact slot (1.5) has an outline of its own, held to the hash
# row's limits and to the utilization target, and keeps 1.0's signal
# pins, those of each edge moved as one group. Its utilization is counted
# on the netlist that the floorplan step read, since that step resizes
# cells after it measures. The outline goals are read from the release's
# locked limits file. The 1.333 GHz grade (1.6) keeps the compact slot,
# so its limits pin the die's width and height, and its starting
# utilization is only reported. The check reads no include line, so the
# compact slot's settings are named before the grade's own, and release
# 1.4's before those of the mended base (1.7).
SLOT_DEF := $(filter %.def,$(SLOT_INPUTS))
ifeq ($(SLOT_DEF),)
  FLOORPLAN_SETTINGS := --config flow/config.mk
else ifneq ($(filter 1.5 1.6,$(RELEASE)),)
  FLOORPLAN_LIMITS   := signoff/$(DESIGN)_compact$(if $(filter 1.6,$(RELEASE)),_1333).limits.toml
  COMPACT_SETTINGS   := --config flow/config.mk --config flow/config_compact.mk \
                        $(if $(filter 1.6,$(RELEASE)),--config $(FLOW_CONFIG) --utilization report) \
                        --pins-as $(SLOT_DEF) --netlist $(RESULTS)/1_2_yosys.v
  FLOORPLAN_SETTINGS := $(COMPACT_SETTINGS) --limits $(FLOORPLAN_LIMITS)
else
  FLOORPLAN_SETTINGS := --config flow/config.mk $(if $(filter 1.7,$(RELEASE)),--config flow/config_1250_power.mk) \
                        --config $(FLOW_CONFIG) --slot $(SLOT_DEF)
endif

check-floorplan: $(RESULTS)/2_floorplan.def $(CHECKED_DEF) $(SLOT_DEF) $(FLOORPLAN_LIMITS)
	$(CHECK_FLOORPLAN) $(FLOORPLAN_SETTINGS) --placed $(CHECKED_DEF)

$(BUILD)/%_whole.def: $(RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(PNR_SCRIPT) $(FLOW_HOME)/scripts/write_def.tcl

# The check must refuse wrong settings, a moved outline and a macro
# turned the wrong way, in the grade a pin and a macro out of the slot,
# and in the compact slot a pin out of its group, a group moved by half
# a step, a die off the M7 grid (in 1.6 also off its pinned width), and
# a limits file that is missing or lacks the area goal
BAD_PLACED     := $(BUILD)/check_floorplan_test/placed_leaf0_unmirrored.def
OUT_OF_SLOT    := $(BUILD)/check_floorplan_test/placed_out_of_slot.def
COMPACT_CASES  := $(BUILD)/check_floorplan_test/compact
WRONG_SETTINGS := tests/cases/floorplan_$(if $(filter 1.5 1.6,$(RELEASE)),compact_)wrong_settings.mk

test-check-floorplan: $(RESULTS)/2_floorplan.def $(RESULTS)/3_3_place_gp.def $(if $(SLOT_DEF),$(CHECKED_DEF) $(SLOT_DEF)) \
                      $(FLOORPLAN_LIMITS)
	mkdir -p $(dir $(BAD_PLACED))
	sed -e '/u_leaf0\.u_macro fakeram_256x128/s/ FN ;/ N ;/' $(RESULTS)/3_3_place_gp.def > $(BAD_PLACED)
	! $(CHECK_FLOORPLAN) --config $(WRONG_SETTINGS) --placed $(BAD_PLACED) \
	  > $(dir $(BAD_PLACED))/result.txt
	grep -q "FAIL utilization" $(dir $(BAD_PLACED))/result.txt
	grep -q "FAIL routing layers" $(dir $(BAD_PLACED))/result.txt
	grep -q "FAIL die of the placed database" $(dir $(BAD_PLACED))/result.txt
	grep -q "FAIL u_leaf0 is N, not FN" $(dir $(BAD_PLACED))/result.txt
ifneq ($(filter 1.5 1.6,$(RELEASE)),)
	awk -f tests/cases/floorplan_compact_pin_moved.awk $(CHECKED_DEF) > $(COMPACT_CASES)_pin_moved.def
	! $(CHECK_FLOORPLAN) $(FLOORPLAN_SETTINGS) --placed $(COMPACT_CASES)_pin_moved.def > $(COMPACT_CASES)_pin_moved.txt
	grep -q "^FAIL west pins din_valid and din_ready 0.048 um apart, 0.096 um in the slot$$" $(COMPACT_CASES)_pin_moved.txt
	awk -f tests/cases/floorplan_compact_east_shifted.awk $(CHECKED_DEF) > $(COMPACT_CASES)_east_shifted.def
	! $(CHECK_FLOORPLAN) $(FLOORPLAN_SETTINGS) --placed $(COMPACT_CASES)_east_shifted.def > $(COMPACT_CASES)_east_shifted.txt
	grep -q "^FAIL east pins moved .* um, not a multiple of 0.192 um$$" $(COMPACT_CASES)_east_shifted.txt
	awk -f tests/cases/floorplan_compact_die_wider.awk $(CHECKED_DEF) > $(COMPACT_CASES)_die_wider.def
	! $(CHECK_FLOORPLAN) $(FLOORPLAN_SETTINGS) --placed $(COMPACT_CASES)_die_wider.def > $(COMPACT_CASES)_die_wider.txt
	grep -q "^FAIL die width .* um is not 0.032 + 0.192 n um$$" $(COMPACT_CASES)_die_wider.txt
ifeq ($(RELEASE),1.6)
	grep -q "^FAIL die width 184.392 um, 183.380 to 183.400 um expected$$" $(COMPACT_CASES)_die_wider.txt
endif
	sed -f tests/cases/floorplan_limits_no_area.sed $(FLOORPLAN_LIMITS) > $(COMPACT_CASES)_no_area.limits.toml
	! $(CHECK_FLOORPLAN) $(COMPACT_SETTINGS) --limits $(COMPACT_CASES)_no_area.limits.toml --placed $(CHECKED_DEF) \
	  > $(COMPACT_CASES)_no_area.txt
	grep -q "^FAIL limits file $(COMPACT_CASES)_no_area.limits.toml has no goal die_area_um2$$" $(COMPACT_CASES)_no_area.txt
	! $(CHECK_FLOORPLAN) $(COMPACT_SETTINGS) --limits $(COMPACT_CASES)_missing.limits.toml --placed $(CHECKED_DEF) \
	  > $(COMPACT_CASES)_missing.txt
	grep -q "^FAIL limits file $(COMPACT_CASES)_missing.limits.toml unreadable" $(COMPACT_CASES)_missing.txt
else ifneq ($(SLOT_DEF),)
	sed -f tests/cases/floorplan_slot_moved.sed $(CHECKED_DEF) > $(OUT_OF_SLOT)
	! $(CHECK_FLOORPLAN) $(FLOORPLAN_SETTINGS) --placed $(OUT_OF_SLOT) > $(dir $(OUT_OF_SLOT))/slot.txt
	grep -q "^FAIL pin din_valid M4 0.000 40.248 0.084 40.272 N, slot M4 0.000 40.032 0.084 40.056 N$$" \
	  $(dir $(OUT_OF_SLOT))/slot.txt
	grep -q "^FAIL macro u_ctx.u_ctx_input.u_macro .* FN at (121.296, 70.800), slot .* FN at (121.080, 70.800)$$" \
	  $(dir $(OUT_OF_SLOT))/slot.txt
endif
	@echo "floorplan check refuses the wrong case"

# Each release's constraints and taps under its own sign-off
# configuration. The ECOs of releases 1.1 and 1.3 keep their base's
# placement, so the base's configuration judges it.
EARLY_CONFIG = $(if $(filter 1.1,$(RELEASE)),$(DESIGN),$(lastword $(subst :, ,$(filter $(strip \
                 $(RELEASE)):$(if $(filter 1.3,$(RELEASE)),8_recover):%,$(SIGNOFF_RELEASES)))))

# The configuration's design description is built first, since the
# patched releases' descriptions are written with their copies
EARLY_DESIGN := $(shell sed -n 's/^design *= *"\(.*\)"$$/\1/p' signoff/$(EARLY_CONFIG).toml 2> /dev/null)

early: $(RESULTS)/3_3_place_gp.def $(EARLY_DESIGN)
	test -n "$(EARLY_CONFIG)" -a -n "$(EARLY_DESIGN)"
	signoff run signoff/$(EARLY_CONFIG).toml --early $<

# Idle power of the release's final netlist in both idle states. Release
# 1.4 is held to half of release 1.3's logic power in each (run 019).
IDLE_NAME      := $(RELEASE)
IDLE_NETLIST   := $(RESULTS)/$(LAYOUT).v
IDLE_SPEF      := $(RELEASE_OUT)/parasitics/TT.spef
IDLE_BENCH_SRC := $(SOURCES)
IDLE_LIMITS    := $(if $(filter 1.4 1.5 1.6 1.7,$(RELEASE)),run1=4.1224 run0=3.9224)

include tools/equivalence.mk
include tests/tests.mk
include tests/idle/idle.mk
include tests/lockstep/lockstep.mk
include tests/survivors/survivors.mk

# ======================================================================
# Sign-off
# ======================================================================

# Each delivered release's layout, its sign-off and the project's own
# checks. Each part runs even where an earlier one fails, and the target
# fails if any did. RELEASE on the command line takes that release's
# parts alone, withdrawn ones too, and SIGNOFF_FLAGS (--release) goes to
# every sign-off run.
SIGNOFF_PARTS    := $(filter $(addsuffix :%,$(if $(filter command line,$(origin RELEASE)),$(RELEASE),$(strip \
                      $(DELIVERED)))),$(SIGNOFF_RELEASES))
SIGNOFF_FAILED   := build/signoff.failed

.PHONY: release-layout

release-layout: $(RESULTS)/$(LAYOUT).gds $(RESULTS)/$(LAYOUT).def $(BROADCAST)/design.json \
                $(if $(filter 1.3,$(RELEASE)),$(JOBSTART)/design.json) \
                $(if $(filter 1.4 1.5,$(RELEASE)),$(POWER)/design.json) $(if $(filter 1.6 1.7,$(RELEASE)),$(READY)/design.json) \
                $(if $(filter 1.5,$(RELEASE)),$(POWER_DEF)) $(if $(filter 1.6,$(RELEASE)),$(COMPACT_DEF))

signoff:
	rm -f $(SIGNOFF_FAILED)
	for entry in $(SIGNOFF_PARTS); do \
	  release=$${entry%%:*}; rest=$${entry#*:}; layout=$${rest%%:*}; config=$${rest#*:}; \
	  $(MAKE) --no-print-directory release-layout RELEASE=$$release $${layout:+LAYOUT=$$layout} \
	    || { touch $(SIGNOFF_FAILED); continue; }; \
	  signoff run signoff/$$config.toml -j $(THREADS) $(SIGNOFF_FLAGS) || touch $(SIGNOFF_FAILED); \
	  $(MAKE) --no-print-directory -k own-checks RELEASE=$$release $${layout:+LAYOUT=$$layout} \
	    || touch $(SIGNOFF_FAILED); \
	done
	test ! -e $(SIGNOFF_FAILED)

# ======================================================================
# Hand-off views
# ======================================================================

HANDOFF   := build/handoff/$(RELEASE)$(if $(filter 1.3,$(RELEASE)),$(if $(filter 8_recover,$(LAYOUT)),-base))
VIEWS     := $(BUILD)/views/$(RELEASE)
VIEWS_SDC := $(VIEWS)/$(DESIGN)_views.sdc

# The GDS is read through the klayout module. The release's settings
# override 1.0's, and 1.5 takes its outline from them. The check reads
# no include line, so 1.6 names the compact slot's settings too, and 1.7
# release 1.4's.
PYTHON_EXE      ?= python3
HANDOFF_CONFIGS := flow/config.mk $(if $(filter 1.6,$(RELEASE)),flow/config_compact.mk) \
                   $(if $(filter 1.7,$(RELEASE)),flow/config_1250_power.mk) \
                   $(filter-out flow/config.mk,$(FLOW_CONFIG))
CHECK_HANDOFF    = $(PYTHON_EXE) scripts/check_handoff.py $(addprefix --config ,$(HANDOFF_CONFIGS)) \
                     --interface doc/interface.rst --clk-period $(CLK_PERIOD) --placed $(RESULTS)/$(LAYOUT).def

# The 1.333 GHz grade drops into release 1.5's row and the mended base
# into 1.0's slot, so each abstract must equal that release's byte for
# byte
COMPACT_LEF := build/handoff/1.5/$(DESIGN).lef
SLOT_LEF    := build/handoff/1.0/$(DESIGN).lef
SAME_LEF    := $(call release_value,1.6=$(COMPACT_LEF) 1.7=$(SLOT_LEF))

ifeq ($(RELEASE),1.6)
$(COMPACT_LEF):
	$(MAKE) --no-print-directory RELEASE=1.5 $@
endif

ifeq ($(RELEASE),1.7)
$(SLOT_LEF):
	$(MAKE) --no-print-directory RELEASE=1.0 $@
endif

handoff: $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v \
         $(HANDOFF)/$(DESIGN)_SS.lib $(HANDOFF)/$(DESIGN)_FF.lib $(HANDOFF)/$(DESIGN)_vt.txt \
         $(HANDOFF)/$(DESIGN)_SS.spef $(HANDOFF)/$(DESIGN)_FF.spef \
         $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc handoff-timing \
         $(SAME_LEF)
	ls -l $(HANDOFF)
	$(CHECK_HANDOFF) --views $(HANDOFF)
ifneq ($(SAME_LEF),)
	cmp $(HANDOFF)/$(DESIGN).lef $(SAME_LEF)
	@echo "handoff: the LEF equals release $(word 3,$(subst /, ,$(SAME_LEF)))'s"
endif

$(HANDOFF)/$(DESIGN).gds: $(RESULTS)/$(LAYOUT).gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN).v: $(RESULTS)/$(LAYOUT).odb
	mkdir -p $(HANDOFF)
	cp $(RESULTS)/$(LAYOUT).v $@

# The Vt report of the closed and the recovered database
$(HANDOFF)/$(DESIGN)_vt.txt: $(foreach report,$(VT_REPORTS),$(REPORTS)/$(report).txt)
	mkdir -p $(HANDOFF)
	cat $(word 1,$^) > $@
	echo >> $@
	cat $(word 2,$^) >> $@

# The mode's constraints with the helper's values resolved. Port delays
# follow the clock arrival of each corner, which is measured in a
# session of its own, and the SS session writes the file.
HANDOFF_SDC = ODB_FILE=$(RESULTS)/$(LAYOUT).odb MODE_SDC=$< PLATFORM_DIR=$(PLATFORM_DIR) \
                $(PNR_SCRIPT) scripts/handoff_sdc.tcl
ARRIVAL     = $(VIEWS)/arrival_$*

$(HANDOFF)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc scripts/handoff_sdc.tcl flow/corner_libraries.tcl \
                            $(RESULTS)/$(LAYOUT).odb $(HANDOFF)/$(DESIGN)_SS.spef $(HANDOFF)/$(DESIGN)_FF.spef
	mkdir -p $(HANDOFF) $(VIEWS)
	CORNER=FF SPEF_FILE=$(HANDOFF)/$(DESIGN)_FF.spef ARRIVAL_FILE=$(ARRIVAL)_FF.tcl \
	  $(HANDOFF_SDC) > $(LOGS)/$(LAYOUT)_handoff_sdc_$*_FF.log 2>&1 || (tail -20 $(LOGS)/$(LAYOUT)_handoff_sdc_$*_FF.log; exit 1)
	CORNER=SS SPEF_FILE=$(HANDOFF)/$(DESIGN)_SS.spef ARRIVAL_FILE=$(ARRIVAL)_SS.tcl \
	  ARRIVAL_FILES="$(ARRIVAL)_SS.tcl $(ARRIVAL)_FF.tcl" SDC_FILE=$@ \
	  $(HANDOFF_SDC) > $(LOGS)/$(LAYOUT)_handoff_sdc_$*_SS.log 2>&1 || (tail -20 $(LOGS)/$(LAYOUT)_handoff_sdc_$*_SS.log; exit 1)
	grep -h "^Arrival" $(LOGS)/$(LAYOUT)_handoff_sdc_$*_FF.log $(LOGS)/$(LAYOUT)_handoff_sdc_$*_SS.log

# A fresh OpenSTA session reads the hand-off netlist, SPEF and SDC with
# the kit's Liberty, and its worst slack must stay within 5 ps of the
# sign-off's. The SPEF is the sign-off's own, and the difference left
# comes from the reference registers of the port delays, which the
# hand-off SDC picks again from that SPEF (up to 4 ps on run 007's
# layout).
.PHONY: handoff-timing handoff-timing-test

HANDOFF_STA      = sta -no_init -no_splash -exit -threads $(THREADS)
SIGNOFF_REPORT  := $(RELEASE_OUT)/report.json
SETUP_TOLERANCE := 5
HOLD_TOLERANCE  := 5
HANDOFF_TIMING   = NETLIST=$(HANDOFF)/$(DESIGN).v SIGNOFF_REPORT=$(SIGNOFF_REPORT) PLATFORM_DIR=$(PLATFORM_DIR) \
                   SETUP_TOLERANCE_PS=$(SETUP_TOLERANCE) HOLD_TOLERANCE_PS=$(HOLD_TOLERANCE) \
                   $(HANDOFF_STA) scripts/handoff_timing.tcl

handoff-timing: $(foreach check,func_SS func_FF shift_SS shift_FF,$(VIEWS)/timing_$(check).txt)
	cat $^

$(VIEWS)/timing_%.txt: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_func.sdc $(HANDOFF)/$(DESIGN)_shift.sdc \
                             scripts/handoff_timing.tcl flow/corner_libraries.tcl $(SIGNOFF_REPORT)
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) \
	  SPEF_FILE=$(HANDOFF)/$(DESIGN)_$(word 2,$(subst _, ,$*)).spef \
	  SDC_FILE=$(HANDOFF)/$(DESIGN)_$(word 1,$(subst _, ,$*)).sdc REPORT_FILE=$@.new \
	  $(HANDOFF_TIMING) > $(LOGS)/$(LAYOUT)_handoff_timing_$*.log 2>&1 || (tail -8 $(LOGS)/$(LAYOUT)_handoff_timing_$*.log; exit 1)
	mv $@.new $@

# The check must refuse a clk of the other grade's period
BAD_SDC    := $(BUILD)/handoff_timing_test/$(DESIGN)_func.sdc
BAD_PERIOD := $(if $(filter 800,$(CLK_PERIOD)),889,800)

handoff-timing-test: $(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_func.sdc scripts/handoff_timing.tcl $(SIGNOFF_REPORT)
	mkdir -p $(dir $(BAD_SDC))
	sed 's/-name clk -period $(CLK_PERIOD) /-name clk -period $(BAD_PERIOD) /' $(HANDOFF)/$(DESIGN)_func.sdc > $(BAD_SDC)
	grep -q -- "-name clk -period $(BAD_PERIOD) " $(BAD_SDC)
	! MODE=func CORNER=SS SPEF_FILE=$(HANDOFF)/$(DESIGN)_SS.spef SDC_FILE=$(BAD_SDC) \
	  REPORT_FILE=$(dir $(BAD_SDC))result.txt $(HANDOFF_TIMING) > $(dir $(BAD_SDC))session.log 2>&1
	grep -q "^func  SS setup .* FAIL$$" $(dir $(BAD_SDC))result.txt
	grep -q "^ERROR: func at SS: 1 of 2 figures outside the tolerance" $(dir $(BAD_SDC))session.log
	@echo "hand-off timing refuses a clk of the wrong period"

$(HANDOFF)/$(DESIGN).lef: $(RESULTS)/$(LAYOUT).odb flow/abstract.tcl
	mkdir -p $(HANDOFF)
	ODB_FILE=$< LEF_FILE=$@ $(PNR_SCRIPT) flow/abstract.tcl > $(LOGS)/$(LAYOUT)_abstract.log 2>&1 \
	  || (tail -20 $(LOGS)/$(LAYOUT)_abstract.log; exit 1)
	tail -1 $(LOGS)/$(LAYOUT)_abstract.log

# The views are timed without the input driver, which the timing model
# would count into every arc of the clock port
$(VIEWS_SDC): constraints/$(DESIGN)_func.sdc
	mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

# The sign-off's parasitics of each corner
$(HANDOFF)/$(DESIGN)_%.spef: $(RELEASE_OUT)/parasitics/%.spef
	mkdir -p $(HANDOFF)
	cp $< $@

# One corner a session, in the sign-off's timer from the DEF, since the
# layout tool's timer read 30 ps less setup slack than the sign-off's on
# the linear layer. That timer's writer leaves the semicolon off the
# cell's area, which stricter Liberty readers refuse, and writes the
# supplies as signal inputs; they become pg_pin groups. It writes no
# minimum period, since the internal paths are signed off in the block.
$(HANDOFF)/$(DESIGN)_%.lib: $(RESULTS)/$(LAYOUT).def $(VIEWS_SDC) flow/timing_view.tcl flow/corner_libraries.tcl \
                            flow/read_layout.tcl scripts/tidy_timing_view.py $(HANDOFF)/$(DESIGN)_%.spef
	mkdir -p $(HANDOFF)
	DEF_FILE=$(RESULTS)/$(LAYOUT).def CORNER=$* SDC_FILE=$(VIEWS_SDC) LIB_FILE=$@ \
	  SPEF_FILE=$(HANDOFF)/$(DESIGN)_$*.spef SEQ_LIBERTY_DIR=$(SIGNOFF_SEQ) PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(SIGNOFF_TIMER) flow/timing_view.tcl > $(LOGS)/$(LAYOUT)_timing_view_$*.log 2>&1 \
	  || (tail -20 $(LOGS)/$(LAYOUT)_timing_view_$*.log; exit 1)
	python3 scripts/tidy_timing_view.py $@

# The check must refuse edited copies of the views: a slow output, an
# input that breaks hold, a pin on the wrong edge and layer, M7 shapes
# on and beside a reserved track, a short bus, a wrong outline, a pin
# and a size that differ from the layout, views that are missing or
# can't be read, and a folder without the SPEF
.PHONY: handoff-check-test

HANDOFF_TEST := $(BUILD)/check_handoff_test
CASE          = $(HANDOFF_TEST)/$(DESIGN)

# The release's die. The wrong outline is one reserved-track period
# (0.192 um) wider, so that its reserved M7 tracks stay symmetric.
HANDOFF_DIE := $(call die_area,$(HANDOFF_CONFIGS))
DIE_WIDTH   := $(word 3,$(HANDOFF_DIE))
DIE_HEIGHT  := $(word 4,$(HANDOFF_DIE))
WIDE_WIDTH  := $(shell awk 'BEGIN {printf "%.3f", $(DIE_WIDTH) + 0.192}')

handoff-check-test: $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef $(HANDOFF)/$(DESIGN).v \
                    $(HANDOFF)/$(DESIGN)_SS.lib $(HANDOFF)/$(DESIGN)_FF.lib
	rm -rf $(HANDOFF_TEST)
	mkdir -p $(HANDOFF_TEST)

	sed -e '/^    pin("dout_valid")/,/^    }/{/^ *\(values(\)\?"/s/[0-9][0-9.]*/1500/g;}' \
	  $(HANDOFF)/$(DESIGN)_SS.lib > $(CASE)_slow_SS.lib
	sed '/^    pin("din_valid")/,/^    }/{/^ *\(values(\)\?"/s/[0-9][0-9.]*/1500/g;}' \
	  $(HANDOFF)/$(DESIGN)_FF.lib > $(CASE)_hold_FF.lib
	sed -e '/^  PIN dout_valid$$/,/^  END dout_valid$$/s/RECT  [0-9.]* \([0-9.]*\) [0-9.]* /RECT  0 \1 0.069 /' \
	  -e '/^  PIN din_valid$$/,/^  END din_valid$$/s/LAYER M[46] ;/LAYER M5 ;/' \
	  -e '/^    LAYER M7 ;$$/a RECT 0.160 0.000 0.256 $(DIE_HEIGHT) ;' \
	  -e '/^ *RECT  0\.064 /d' $(HANDOFF)/$(DESIGN).lef > $(CASE)_moved.lef
	sed 's/\[127:0\] din_data;/[126:0] din_data;/' $(HANDOFF)/$(DESIGN).v > $(CASE)_short.v
	! $(CHECK_HANDOFF) --views $(HANDOFF) --ss $(CASE)_slow_SS.lib --ff $(CASE)_hold_FF.lib \
	  --lef $(CASE)_moved.lef --netlist $(CASE)_short.v > $(HANDOFF_TEST)/views.txt
	grep -q "FAIL SS clock-to-output of dout_valid misses" $(HANDOFF_TEST)/views.txt
	grep -q "FAIL FF input hold of din_valid misses" $(HANDOFF_TEST)/views.txt
	grep -q "FAIL pin dout_valid at .* is not on the east edge" $(HANDOFF_TEST)/views.txt
	grep -q "FAIL pin din_valid on M5" $(HANDOFF_TEST)/views.txt
	grep -q "FAIL reserved M7 track at x 0.208 um has an M7 shape" $(HANDOFF_TEST)/views.txt
	grep -q "FAIL 2 M7 tracks outside the reserved ones are not blocked" $(HANDOFF_TEST)/views.txt
	grep -q "FAIL netlist lacks 1 of the ports of the interface specification: din_data\[127\]" $(HANDOFF_TEST)/views.txt

	echo "export DIE_AREA = 0 0 $(WIDE_WIDTH) $(DIE_HEIGHT)" > $(HANDOFF_TEST)/wide.mk
	! $(CHECK_HANDOFF) --config $(HANDOFF_TEST)/wide.mk --views $(HANDOFF) > $(HANDOFF_TEST)/outline.txt
	grep -q "FAIL LEF SIZE $(DIE_WIDTH) x $(DIE_HEIGHT) um, die $(WIDE_WIDTH) x $(DIE_HEIGHT) um" $(HANDOFF_TEST)/outline.txt
	grep -q "FAIL GDS bounding box 0.000 0.000 $(DIE_WIDTH) $(DIE_HEIGHT) um, die 0.000 0.000 $(WIDE_WIDTH) $(DIE_HEIGHT) um" \
	  $(HANDOFF_TEST)/outline.txt

	awk -f tests/cases/handoff_pin_moved.awk $(HANDOFF)/$(DESIGN).lef \
	  | sed 's/^  SIZE .*/  SIZE $(WIDE_WIDTH) BY $(DIE_HEIGHT) ;/' > $(CASE)_track.lef
	! $(CHECK_HANDOFF) --views $(HANDOFF) --lef $(CASE)_track.lef > $(HANDOFF_TEST)/placed.txt
	grep -q "FAIL LEF pin din_valid at M4 .* um, the placed DEF has M4 .* um" $(HANDOFF_TEST)/placed.txt
	grep -q "FAIL LEF SIZE $(WIDE_WIDTH) x $(DIE_HEIGHT) um, placed DEF die $(DIE_WIDTH) x $(DIE_HEIGHT) um" \
	  $(HANDOFF_TEST)/placed.txt

	sed '0,/timing() {/s/timing() {/timing() {{/' $(HANDOFF)/$(DESIGN)_SS.lib > $(CASE)_broken_SS.lib
	sed '0,/^ *RECT /{/^ *RECT /s/ [0-9.]* ;$$/ ;/;}' $(HANDOFF)/$(DESIGN).lef > $(CASE)_broken.lef
	! $(CHECK_HANDOFF) --views $(HANDOFF) --ss $(CASE)_broken_SS.lib --lef $(CASE)_broken.lef \
	  --netlist $(CASE)_absent.v --gds $(CASE)_absent.gds --placed $(CASE)_absent.def > $(HANDOFF_TEST)/unread.txt
	grep -q "FAIL SS Liberty unreadable: .*unexpected {" $(HANDOFF_TEST)/unread.txt
	grep -q "FAIL LEF unreadable: .*RECT not read" $(HANDOFF_TEST)/unread.txt
	grep -q "FAIL netlist unreadable: netlist missing" $(HANDOFF_TEST)/unread.txt
	grep -q "FAIL GDS unreadable: GDS missing" $(HANDOFF_TEST)/unread.txt
	grep -q "FAIL placed DEF unreadable: placed DEF missing" $(HANDOFF_TEST)/unread.txt

	mkdir -p $(HANDOFF_TEST)/partial
	cp $(HANDOFF)/$(DESIGN).* $(HANDOFF)/$(DESIGN)_*.lib $(HANDOFF_TEST)/partial
	! $(CHECK_HANDOFF) --views $(HANDOFF_TEST)/partial > $(HANDOFF_TEST)/partial.txt
	grep -q "FAIL hand-off view .*_SS.spef is missing" $(HANDOFF_TEST)/partial.txt
	@echo "hand-off check refuses the wrong views"

# ======================================================================
# Release 1.1: CONFIG broadcast ECO
# ======================================================================

# The change reaches the signed-off 1.0 database as an ECO. Its RTL and
# test changes are patches, applied to a copy of the sources, and the
# 1.0 sources and flow stay as they are.
BROADCAST_PATCHES := $(sort $(wildcard eco/broadcast/*.patch))
BROADCAST_RTL     := $(addprefix $(BROADCAST_SRC)/,$(RTL))
BROADCAST_NETLIST := $(BROADCAST)/synth/$(DESIGN).v
BROADCAST_SOURCES := $(RTL) $(wildcard tb/*.sv sim/*.sv) $(shell find tests/unit -type f -not -name '*.pyc')

.PHONY: broadcast broadcast-sources broadcast-synth broadcast-picture

broadcast-sources: $(BROADCAST)/design.json

# A patched copy of the sources. It is built beside the old one and
# synchronized by content, so that a file whose content is unchanged keeps
# its time and a change to a test patch does not synthesize and lay out
# the release again.
define patched_copy
rm -rf $(@D).new
mkdir -p $(@D).new $(@D)
cp -r --parents rtl tb sim tests/unit $(@D).new
for patch in $(1); do patch -p1 -s -d $(@D).new < $$patch || exit 1; done
rsync -rlc --delete $(@D).new/ $(@D)/
rm -rf $(@D).new
touch $@
endef

# A copy's design description. The sign-off takes twelve runs at most,
# so from release 1.3 on the job-start run takes the place of the second
# ring reset run.
JOB_START_RUN := -e 's|"+test=ring_reset +seed=2"|"+test=job_start"|'

define patched_design
sed -e 's|"rtl/|"$(1)/rtl/|' -e 's|"tb/|"$(1)/tb/|' $(2) $< > $@.new
! grep -q '"\(rtl\|tb\)/' $@.new
$(if $(2),grep -q '"+test=job_start"' $@.new)
mv $@.new $@
endef

$(BROADCAST_SRC)/applied: $(BROADCAST_PATCHES) $(BROADCAST_SOURCES)
	$(call patched_copy,$(BROADCAST_PATCHES))

$(BROADCAST_RTL): $(BROADCAST_SRC)/applied ;

$(BROADCAST)/design.json: design.json $(BROADCAST_SRC)/applied
	$(call patched_design,$(BROADCAST_SRC))

# Synthesis of the patched RTL with the 1.0 script and constraints. It
# gives the logic of the change and the netlist for equivalence.
broadcast-synth: $(BROADCAST_NETLIST)

$(BROADCAST_NETLIST): SYNTH_DIR := $(BROADCAST)/synth
$(BROADCAST_NETLIST): $(BROADCAST_RTL) $(FLOW_SDC) tools/synth.tcl
	$(synthesize)

# The cell changes: the cones of the registers whose next state the
# patch changes, taken from its synthesis, less the nets that the
# recovered netlist already has. Only the cells' functions are read, from
# the libraries of the equivalence check.
FUNCTIONAL_ECO = python3 scripts/functional_eco.py --routed $(RESULTS)/8_recover.v --liberty $(EQ_LIBS) \
                   --scope u_ring_node.

$(BROADCAST)/changes.tcl: $(RESULTS)/8_recover.odb $(BROADCAST_NETLIST) scripts/functional_eco.py
	$(FUNCTIONAL_ECO) --synthesis $(BROADCAST_NETLIST) --prefix broadcast --changes $@.new \
	  > $(BROADCAST)/changes.txt || (cat $(BROADCAST)/changes.txt; exit 1)
	cat $(BROADCAST)/changes.txt
	mv $@.new $@

# The derivation must refuse a synthesis that changes no register
.PHONY: broadcast-changes-test

broadcast-changes-test: $(RESULTS)/8_recover.odb $(NETLIST) scripts/functional_eco.py
	mkdir -p $(BROADCAST)/changes_test
	! $(FUNCTIONAL_ECO) --synthesis $(NETLIST) --changes $(BROADCAST)/changes_test/changes.tcl \
	  > $(BROADCAST)/changes_test/result.txt 2>&1
	grep -q "FAIL the new synthesis changes no register" $(BROADCAST)/changes_test/result.txt
	@echo "broadcast-changes-test: the derivation refused a synthesis without a change"

# The ECO stage on the recovered database
broadcast: $(RESULTS)/9_broadcast.odb $(RESULTS)/9_broadcast.gds

$(RESULTS)/9_broadcast.odb: flow/broadcast.tcl flow/eco_common.tcl $(RESULTS)/8_recover.odb $(BROADCAST)/changes.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$< RUN_LOG_NAME_STEM=9_broadcast \
	  BROADCAST_CHANGES=$(CURDIR)/$(BROADCAST)/changes.tcl > /dev/null \
	  || (tail -30 $(LOGS)/9_broadcast.log; exit 1)
	grep "^Broadcast" $(LOGS)/9_broadcast.log

$(RESULTS)/9_broadcast.def: $(RESULTS)/9_broadcast.odb ;

# Mutants of the changed lines. The patched copy must pass the runs that
# test CONFIG, and each mutant of it must fail one of them.
BROADCAST_MUTANTS := $(sort $(wildcard tests/cases/broadcast_mutants/*.patch))
MUTANT_RUNS       := errors ring_reset reset_sweep

.PHONY: broadcast-mutants

# $(1) is the patched copy, $(2) its mutants, $(3) the runs and $(4) the
# folder of the mutated copies
define check_mutants
	SOURCES=$(1) $(SIMULATE_RANDOM) 1 $(3)
	test -n "$(2)"
	for patch in $(2); do \
	  copy=$(4)/$$(basename $$patch .patch); \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(1)/rtl $(1)/sim $(1)/tb $$copy; \
	  patch -p1 -s -d $$copy < $$patch || exit 1; \
	  if SOURCES=$$copy $(SIMULATE_RANDOM) 1 $(3) > $$copy/result.txt; then \
	    echo "FAIL mutant $$(basename $$patch .patch) survived"; cat $$copy/result.txt; exit 1; \
	  fi; \
	  echo "mutant $$(basename $$patch .patch): caught by $$(grep -c FAIL $$copy/result.txt) of $(words $(3)) runs"; \
	done
endef

broadcast-mutants: $(BROADCAST_SRC)/applied
	$(call check_mutants,$(BROADCAST_SRC),$(BROADCAST_MUTANTS),$(MUTANT_RUNS),$(BROADCAST)/mutants)

# The check must report a mutant that changes no logic as a survivor
.PHONY: broadcast-mutants-test

broadcast-mutants-test: $(BROADCAST_SRC)/applied
	mkdir -p $(BROADCAST)/mutants_test
	! $(MAKE) --no-print-directory broadcast-mutants \
	  BROADCAST_MUTANTS=tests/cases/broadcast_mutant_no_change.patch > $(BROADCAST)/mutants_test/result.txt 2>&1
	grep -q "FAIL mutant broadcast_mutant_no_change survived" $(BROADCAST)/mutants_test/result.txt
	@echo "broadcast-mutants-test: the check reported a mutant that changes nothing"

# The ECO's cells and rerouted wires, for its run record
CELL_LEF := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

broadcast-picture: $(RESULTS)/8_recover.def $(RESULTS)/9_broadcast.def scripts/eco_picture.py
	python3 scripts/eco_picture.py --start $(RESULTS)/8_recover.def --final $(RESULTS)/9_broadcast.def \
	  --lef $(CELL_LEF) --cells 'broadcast_*' --svg $(BROADCAST)/cells.svg > $(BROADCAST)/rerouted.txt
	head -1 $(BROADCAST)/rerouted.txt
	convert $(BROADCAST)/cells.svg -resize 700x png8:runs/011_broadcast_cells.png

# ======================================================================
# Release 1.3: job-start change on the spare-cell base
# ======================================================================

# The change's RTL and test patches apply to a copy of the sources after
# those of release 1.1
JOBSTART_PATCHES  := $(BROADCAST_PATCHES) $(sort $(wildcard eco/job_start/*.patch))
JOBSTART_RTL      := $(addprefix $(JOBSTART_SRC)/,$(RTL))

.PHONY: jobstart-sources

jobstart-sources: $(JOBSTART)/design.json

$(JOBSTART_SRC)/applied: $(JOBSTART_PATCHES) $(BROADCAST_SOURCES)
	$(call patched_copy,$(JOBSTART_PATCHES))

$(JOBSTART_RTL): $(JOBSTART_SRC)/applied ;

$(JOBSTART)/design.json: design.json $(JOBSTART_SRC)/applied
	$(call patched_design,$(JOBSTART_SRC),$(JOB_START_RUN))

# Synthesis of the patched RTL with the grade's script and constraints at
# 800 ps. It gives the logic of the change and the netlist for
# equivalence.
JOBSTART_NETLIST := $(JOBSTART)/synth/$(DESIGN).v

.PHONY: jobstart-synth jobstart-changes

jobstart-synth: $(JOBSTART_NETLIST)

$(JOBSTART_NETLIST): SYNTH_DIR := $(JOBSTART)/synth
$(JOBSTART_NETLIST): SYNTH_ENV := CLK_PERIOD_PS=800
$(JOBSTART_NETLIST): $(JOBSTART_RTL) $(FLOW_SDC) tools/synth.tcl
	$(synthesize)

# The cell changes as in release 1.1, from the base's recovered netlist,
# whose spare flip-flops the synthesis does not have
SPARES_RESULTS := build/spares1250/results/asap7/$(DESIGN)/base

jobstart-changes: $(JOBSTART)/changes.json

$(JOBSTART)/changes.json: $(SPARES_RESULTS)/8_recover.odb $(JOBSTART_NETLIST) scripts/functional_eco.py
	python3 scripts/functional_eco.py --routed $(SPARES_RESULTS)/8_recover.v --liberty $(EQ_LIBS) \
	  --scope u_ring_node. --ignore spare_ --synthesis $(JOBSTART_NETLIST) --prefix jobstart \
	  --changes $(JOBSTART)/changes.tcl --json $@.new > $(JOBSTART)/changes.txt || (cat $(JOBSTART)/changes.txt; exit 1)
	cat $(JOBSTART)/changes.txt
	mv $@.new $@

# The derived cells mapped onto the masters that the islands carry, and
# each mapped cell onto the nearest free spare of its master
.PHONY: jobstart-map

jobstart-map: $(JOBSTART)/spares.tcl

$(JOBSTART)/spares.tcl: $(JOBSTART)/changes.json $(SPARES_RESULTS)/8_recover.def scripts/spare_map.py \
                        tools/spare_synth.tcl flow/config_1250_spares.mk
	PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/spare_map.py --changes $< --routed $(SPARES_RESULTS)/8_recover.v \
	  --def $(SPARES_RESULTS)/8_recover.def --liberty $(EQ_LIBS) --config flow/config_1250_spares.mk \
	  --synthesis "$(SPARE_SYNTH)" --work $(JOBSTART)/mapping --out $@.new > $(JOBSTART)/spares.txt \
	  || (cat $(JOBSTART)/spares.txt; exit 1)
	cat $(JOBSTART)/spares.txt
	mv $@.new $@

ifeq ($(RELEASE),1.3)

# The spares wired in on the base's recovered database. The touched nets
# lose their wires here.
$(RESULTS)/9_1_jobstart.def: flow/jobstart.tcl flow/eco_common.tcl $(RESULTS)/8_recover.odb $(JOBSTART)/spares.tcl
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$< RUN_LOG_NAME_STEM=9_1_jobstart \
	  JOBSTART_CHANGES=$(CURDIR)/$(JOBSTART)/spares.tcl > /dev/null \
	  || (tail -30 $(LOGS)/9_1_jobstart.log; exit 1)
	grep "^Job start" $(LOGS)/9_1_jobstart.log

$(RESULTS)/9_1_jobstart_nets.txt: $(RESULTS)/9_1_jobstart.def ;

# Only the touched nets are routed, every other net's wires held as they
# are, in a session of the DEF
$(RESULTS)/9_2_jobstart_routed.def: flow/eco_route.tcl flow/read_layout.tcl flow/reserve_m7.tcl \
                                    $(RESULTS)/9_1_jobstart.def
	mkdir -p $(REPORTS)/9_jobstart
	PLATFORM_DIR=$(PLATFORM_DIR) DEF_FILE=$(RESULTS)/9_1_jobstart.def ECO_NETS=$(RESULTS)/9_1_jobstart_nets.txt \
	  ECO_ROUTED_DEF=$@ ECO_REPORTS=$(REPORTS)/9_jobstart MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  MIN_CLK_ROUTING_LAYER=M4 $(PNR_SCRIPT) flow/eco_route.tcl > $(LOGS)/9_2_jobstart_route.log 2>&1 \
	  || (tail -20 $(LOGS)/9_2_jobstart_route.log; exit 1)
	grep "^ECO route" $(LOGS)/9_2_jobstart_route.log

# The routed nets spliced into the patched DEF, held to the base's DEF
# outside them and to the reserved M7 tracks
$(RESULTS)/9_jobstart.def: $(RESULTS)/9_2_jobstart_routed.def scripts/splice_def.py scripts/check_reserved_tracks.py
	python3 scripts/splice_def.py --patched $(RESULTS)/9_1_jobstart.def --routed $< \
	  --nets $(RESULTS)/9_1_jobstart_nets.txt --output $@.new --start $(RESULTS)/8_recover.def
	python3 scripts/check_reserved_tracks.py $@.new --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
	mv $@.new $@

$(RESULTS)/9_jobstart.odb: flow/jobstart_final.tcl flow/eco_common.tcl $(RESULTS)/9_jobstart.def
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/$< RUN_LOG_NAME_STEM=9_jobstart \
	  JOBSTART_CHANGES=$(CURDIR)/$(JOBSTART)/spares.tcl RESERVE_M7_TCL=$(CURDIR)/flow/reserve_m7.tcl \
	  SPARE_FLOP=DFFHQNx1_ASAP7_75t_R > /dev/null || (tail -30 $(LOGS)/9_jobstart.log; exit 1)
	grep "^Job start" $(LOGS)/9_jobstart.log

.PHONY: jobstart

jobstart: $(RESULTS)/9_jobstart.odb $(RESULTS)/9_jobstart.gds

# The check of the reserved tracks must refuse an M7 wire moved onto
# one, and the splice a held net whose via moved
.PHONY: jobstart-route-test

ROUTE_TEST := $(BUILD)/jobstart_route_test

jobstart-route-test: $(RESULTS)/9_jobstart.def $(RESULTS)/9_2_jobstart_routed.def \
                     tests/cases/reserved_track_taken.awk tests/cases/splice_held_via_moved.awk
	rm -rf $(ROUTE_TEST)
	mkdir -p $(ROUTE_TEST)
	awk -f tests/cases/reserved_track_taken.awk $(RESULTS)/9_jobstart.def > $(ROUTE_TEST)/track_taken.def
	! python3 scripts/check_reserved_tracks.py $(ROUTE_TEST)/track_taken.def \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef > $(ROUTE_TEST)/track_taken.txt
	grep -q "^FAIL net .* within .* of the reserved track" $(ROUTE_TEST)/track_taken.txt
	awk -f tests/cases/splice_held_via_moved.awk $(RESULTS)/9_2_jobstart_routed.def > $(ROUTE_TEST)/via_moved.def
	! python3 scripts/splice_def.py --patched $(RESULTS)/9_1_jobstart.def --routed $(ROUTE_TEST)/via_moved.def \
	  --nets $(RESULTS)/9_1_jobstart_nets.txt --output $(ROUTE_TEST)/via_moved_final.def > $(ROUTE_TEST)/via_moved.txt
	grep -q "^FAIL net .* outside the list has other shapes" $(ROUTE_TEST)/via_moved.txt
	@echo "jobstart-route-test: the checks refused an M7 wire on a reserved track and a held via that moved"

endif

ifneq ($(filter 1.3 1.4 1.5 1.6 1.7,$(RELEASE)),)

# The spare islands: mix, share, spread, ties, dont_touch, clocks and
# scan. On the ECO's database the spares that it uses are listed.
SPARE_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_SCRIPT) scripts/check_spares.tcl
SPARE_USED  = $(if $(filter 9_jobstart,$(LAYOUT)),SPARE_USED="$$(sed -n 's/^  {\(spare_[^ ]*\) .*/\1/p' $(JOBSTART)/spares.tcl)")
SPARE_TEST := $(BUILD)/spare_check_test

.PHONY: spare-check spare-check-test

spare-check: $(RELEASE_REPORTS)/spares.txt
	cat $<

$(RELEASE_REPORTS)/spares.txt: $(RESULTS)/$(LAYOUT).odb scripts/check_spares.tcl flow/config_1250_spares.mk \
                               flow/read_layout.tcl
	mkdir -p $(dir $@)
	ODB_FILE=$< REPORT_FILE=$@.new $(SPARE_USED) $(SPARE_CHECK) > $(LOGS)/$(LAYOUT)_spares.log 2>&1 \
	  || (grep FAIL $(LOGS)/$(LAYOUT)_spares.log; exit 1)
	mv $@.new $@

# The check must refuse a spare moved 40 um, a gate input on another
# island's tie net and a gate without dont_touch
spare-check-test: $(RESULTS)/8_recover.odb scripts/check_spares.tcl tests/cases/spares_broken.tcl
	rm -rf $(SPARE_TEST)
	mkdir -p $(SPARE_TEST)
	! SPARE_CHANGES=tests/cases/spares_broken.tcl ODB_FILE=$< REPORT_FILE=$(SPARE_TEST)/broken.txt \
	  $(SPARE_CHECK) > $(SPARE_TEST)/broken.log 2>&1
	grep -q "FAIL place: spare_r2c3_nand2x1_1 is [0-9.]* um from the centre of island r2c3" $(SPARE_TEST)/broken.txt
	grep -q "FAIL tie: spare_r1c4_nor2x1_0/A is on spare_r3c1_tielo_net_0" $(SPARE_TEST)/broken.txt
	grep -q "FAIL dont_touch: spare_seq_xor2x1_0 is not dont_touch" $(SPARE_TEST)/broken.txt
	@echo "spare-check-test: the check refused a moved spare, an input tied in another island and a" \
	  "gate without dont_touch"

endif

# The derivation must refuse a synthesis that changes no register, here
# the base's own
.PHONY: jobstart-changes-test

jobstart-changes-test: $(SPARES_RESULTS)/8_recover.odb scripts/functional_eco.py
	mkdir -p $(JOBSTART)/changes_test
	! python3 scripts/functional_eco.py --routed $(SPARES_RESULTS)/8_recover.v --liberty $(EQ_LIBS) \
	  --scope u_ring_node. --ignore spare_ --synthesis build/grade1250/synth/$(DESIGN).v \
	  --changes $(JOBSTART)/changes_test/changes.tcl > $(JOBSTART)/changes_test/result.txt 2>&1
	grep -q "FAIL the new synthesis changes no register" $(JOBSTART)/changes_test/result.txt
	@echo "jobstart-changes-test: the derivation refused a synthesis without a change"

# Mutants of the changed lines. The patched copy must pass the runs that
# test the change, and each mutant of it must fail one of them.
JOBSTART_MUTANTS := $(sort $(wildcard tests/cases/job_start_mutants/*.patch))
JOBSTART_RUNS    := job_start errors ring_reset reset_sweep

.PHONY: jobstart-mutants jobstart-mutants-test

jobstart-mutants: $(JOBSTART_SRC)/applied
	$(call check_mutants,$(JOBSTART_SRC),$(JOBSTART_MUTANTS),$(JOBSTART_RUNS),$(JOBSTART)/mutants)

# The check must report a mutant that changes no logic as a survivor
jobstart-mutants-test: $(JOBSTART_SRC)/applied
	mkdir -p $(JOBSTART)/mutants_test
	! $(MAKE) --no-print-directory jobstart-mutants \
	  JOBSTART_MUTANTS=tests/cases/job_start_mutant_no_change.patch > $(JOBSTART)/mutants_test/result.txt 2>&1
	grep -q "FAIL mutant job_start_mutant_no_change survived" $(JOBSTART)/mutants_test/result.txt
	@echo "jobstart-mutants-test: the check reported a mutant that changes nothing"

# The spare islands of the 1.3 base, and the spares that the job-start
# change uses with its rerouted wires, for the run records. The PNGs
# carry no date, so a rebuild gives the same bytes.
SPARE_PICTURES := build/pictures

.PHONY: spare-picture jobstart-picture

spare-picture: $(SPARES_RESULTS)/8_recover.def scripts/spare_picture.py scripts/eco_picture.py
	mkdir -p $(SPARE_PICTURES)
	python3 scripts/spare_picture.py --def $< --lef $(CELL_LEF) --svg $(SPARE_PICTURES)/islands.svg \
	  > $(SPARE_PICTURES)/islands.txt
	head -1 $(SPARE_PICTURES)/islands.txt
	convert $(SPARE_PICTURES)/islands.svg -resize 900x -colors 64 -define png:exclude-chunks=date,time \
	  png8:runs/016_spare_islands.png
	test $$(stat -c %s runs/016_spare_islands.png) -lt 300000

jobstart-picture: $(SPARES_RESULTS)/8_recover.def $(SPARES_RESULTS)/9_jobstart.def $(JOBSTART)/spares.tcl \
                  scripts/eco_picture.py
	mkdir -p $(SPARE_PICTURES)
	python3 scripts/eco_picture.py --start $(SPARES_RESULTS)/8_recover.def --final $(SPARES_RESULTS)/9_jobstart.def \
	  --lef $(CELL_LEF) --spare-map $(JOBSTART)/spares.tcl --scale 30 --svg $(SPARE_PICTURES)/jobstart_cells.svg \
	  > $(SPARE_PICTURES)/jobstart_rerouted.txt
	head -1 $(SPARE_PICTURES)/jobstart_rerouted.txt
	convert $(SPARE_PICTURES)/jobstart_cells.svg -resize 900x -define png:exclude-chunks=date,time \
	  png8:runs/017_jobstart_cells.png

# ======================================================================
# Release 1.4: power recovery of the grade
# ======================================================================

# The clock gates of release 1.4 are patches applied after those of
# release 1.3, and the release is laid out anew from their synthesis
POWER_PATCHES := $(JOBSTART_PATCHES) $(sort $(wildcard eco/power/*.patch))
POWER_RTL     := $(addprefix $(POWER_SRC)/,$(RTL))

.PHONY: power-sources power-measure

power-sources: $(POWER)/design.json

$(POWER_SRC)/applied: $(POWER_PATCHES) $(BROADCAST_SOURCES)
	$(call patched_copy,$(POWER_PATCHES))

$(POWER_RTL): $(POWER_SRC)/applied ;

# The bench of release 1.3, with the same twelve runs
$(POWER)/design.json: design.json $(POWER_SRC)/applied
	$(call patched_design,$(POWER_SRC),$(JOB_START_RUN))

# Power of scan shift at the test clock, a vectorless estimate on the
# final netlist with the sign-off's TT parasitics
SHIFT_PERIOD_PS := 10000

.PHONY: shift-power

shift-power: $(RELEASE_REPORTS)/shift_power.txt
	cat $<

$(RELEASE_REPORTS)/shift_power.txt: $(RESULTS)/$(LAYOUT).v $(RELEASE_OUT)/parasitics/TT.spef scripts/shift_power.tcl \
                                    flow/corner_libraries.tcl
	mkdir -p $(dir $@)
	SHIFT_NETLIST=$(RESULTS)/$(LAYOUT).v SHIFT_SPEF=$(RELEASE_OUT)/parasitics/TT.spef SHIFT_PERIOD_PS=$(SHIFT_PERIOD_PS) \
	  SEQ_LIBERTY_DIR=$(SIGNOFF_SEQ) REPORT_FILE=$@.new PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(HANDOFF_STA) scripts/shift_power.tcl > $(LOGS)/$(LAYOUT)_shift_power.log 2>&1 \
	  || (tail -5 $(LOGS)/$(LAYOUT)_shift_power.log; exit 1)
	mv $@.new $@

# Every clock gate's enable held open, each a mutant that the idle-gate
# check must catch in the runs' idle states. The patches are written
# from the release's patched copy (1.6 and 1.7 share one), one for each
# gate's enable line.
POWER_RUNS       := backpressure status_poll
MUTANT_SOURCES   := $(if $(filter 1.6 1.7,$(RELEASE)),$(READY_SRC),$(POWER_SRC))
MUTANT_PATCHES   := $(dir $(MUTANT_SOURCES))mutants/patches

.PHONY: power-mutants power-mutants-test

# The patches are listed by the shell, since make expands the recipe
# before the first line writes them
power-mutants: $(MUTANT_SOURCES)/applied scripts/enable_mutants.py
	python3 scripts/enable_mutants.py --sources $(MUTANT_SOURCES) --out $(MUTANT_PATCHES)
	$(call check_mutants,$(MUTANT_SOURCES),$(or $(POWER_MUTANTS),$(MUTANT_PATCHES)/*.patch),$(POWER_RUNS),$(strip \
	  $(dir $(MUTANT_SOURCES))mutants))

# The check must report a mutant that changes no logic as a survivor
power-mutants-test: $(POWER_SRC)/applied
	mkdir -p $(POWER)/mutants_test
	! $(MAKE) --no-print-directory power-mutants RELEASE=1.4 \
	  POWER_MUTANTS=tests/cases/power_mutant_no_change.patch > $(POWER)/mutants_test/result.txt 2>&1
	grep -q "FAIL mutant power_mutant_no_change survived" $(POWER)/mutants_test/result.txt
	@echo "power-mutants-test: the check reported a mutant that changes nothing"

# The unit tests of release 1.4's copy, with its wake-up cases. The lane
# and linear layer tests read the model and the known answers from the
# copy's root, which links them.
POWER_UNITS := io sequencer linear lane ring

.PHONY: power-units

# The unit tests of copy $(1), each unit built in build/infra/$(2)_UNIT.
# The sequencer's Makefile takes its folder as BUILD_DIR, the others as
# BUILD.
define copy_units
ln -sfn $(CURDIR)/model $(1)/model
ln -sfn $(CURDIR)/tests/cases $(1)/tests/cases
for unit in $(POWER_UNITS); do \
  $(MAKE) --no-print-directory -C $(1)/tests/unit/$$unit test BUILD=$(CURDIR)/build/infra/$(2)_$$unit \
    BUILD_DIR=$(CURDIR)/build/infra/$(2)_$$unit || exit 1; \
done
endef

power-units: $(POWER_SRC)/applied
	$(call copy_units,$(POWER_SRC),power)

# Power of the sign-off's workload by unit, clock tree, gate and flop,
# from a sign-off's instance table and activity and the final netlist
MEASURE_DIR := build/power_measure

power-measure: $(RELEASE_OUT)/report.json $(HANDOFF)/$(DESIGN).v scripts/power_breakdown.py
	mkdir -p $(MEASURE_DIR)
	python3 scripts/power_breakdown.py --signoff $(RELEASE_OUT) --netlist $(HANDOFF)/$(DESIGN).v \
	  --json $(MEASURE_DIR)/$(SIGNOFF_NAME).json > $(MEASURE_DIR)/$(SIGNOFF_NAME).txt
	cat $(MEASURE_DIR)/$(SIGNOFF_NAME).txt

# The breakdown must refuse a sign-off folder whose instance table lost
# a column and one whose activity lacks a gate's output
MEASURE_TEST := $(MEASURE_DIR)/test

.PHONY: power-measure-test

power-measure-test: $(RELEASE_OUT)/report.json $(HANDOFF)/$(DESIGN).v scripts/power_breakdown.py
	rm -rf $(MEASURE_TEST)
	mkdir -p $(MEASURE_TEST)/cut/power $(MEASURE_TEST)/cut/activity $(MEASURE_TEST)/gate/power $(MEASURE_TEST)/gate/activity
	for case in cut gate; do cp $(RELEASE_OUT)/report.json $(MEASURE_TEST)/$$case; done
	awk -F'\t' 'BEGIN {OFS = "\t"} NR == 2 {NF = 5} {print}' $(RELEASE_OUT)/power/instances.tsv \
	  > $(MEASURE_TEST)/cut/power/instances.tsv
	ln -s $(CURDIR)/$(RELEASE_OUT)/activity/activity.tcl $(MEASURE_TEST)/cut/activity/activity.tcl
	ln -s $(CURDIR)/$(RELEASE_OUT)/power/instances.tsv $(MEASURE_TEST)/gate/power/instances.tsv
	grep -v 'g_lane\\\[0\\\]\.u_lane\.u_lane_gate\.u_icg\.GCLK' $(RELEASE_OUT)/activity/activity.tcl \
	  > $(MEASURE_TEST)/gate/activity/activity.tcl
	! python3 scripts/power_breakdown.py --signoff $(MEASURE_TEST)/cut --netlist $(HANDOFF)/$(DESIGN).v \
	  > $(MEASURE_TEST)/cut.txt 2>&1
	grep -q "instances.tsv:2: unexpected line" $(MEASURE_TEST)/cut.txt
	! python3 scripts/power_breakdown.py --signoff $(MEASURE_TEST)/gate --netlist $(HANDOFF)/$(DESIGN).v \
	  > $(MEASURE_TEST)/gate.txt 2>&1
	grep -q "no activity for g_lane\[0\].u_lane.u_lane_gate.u_icg.GCLK" $(MEASURE_TEST)/gate.txt
	@echo "power-measure-test: the breakdown refused a cut instance table and a gate without activity"

# ======================================================================
# Release 1.6: the input port's ready
# ======================================================================

# Release 1.6 is release 1.4's function with din_ready that counts only
# a word taken at the edge, not one that might be (Interface
# Specification 2.4), in patches applied after release 1.4's
READY_PATCHES := $(POWER_PATCHES) $(sort $(wildcard eco/din_ready/*.patch))
READY_RTL     := $(addprefix $(READY_SRC)/,$(RTL))

.PHONY: ready-sources

ready-sources: $(READY)/design.json

$(READY_SRC)/applied: $(READY_PATCHES) $(BROADCAST_SOURCES)
	$(call patched_copy,$(READY_PATCHES))

$(READY_RTL): $(READY_SRC)/applied ;

# The bench of release 1.4, with the same twelve runs
$(READY)/design.json: design.json $(READY_SRC)/applied
	$(call patched_design,$(READY_SRC),$(JOB_START_RUN))

# Its unit tests and closing-leaf runs, which take release 1.4's patches
include tests/ready/ready.mk

# ======================================================================
# Checkout
# ======================================================================

# A build folder kept from an earlier checkout is reused once each file
# takes the date of its last commit, so that only stages whose inputs
# changed since are built again
.PHONY: checkout-dates

checkout-dates:
	scripts/checkout_dates.sh

clean:
	rm -rf $(BUILD) $(HANDOFF) $(BROADCAST) $(JOBSTART) $(POWER) $(READY)
