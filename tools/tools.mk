# ----------------------------------------------------------------------
# tools.mk    Tool commands for synthesis, layout and equivalence
# ----------------------------------------------------------------------

THREADS      ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# ======================================================================
# Synthesis
# ======================================================================

SYNTH_TOOL = gatesyn --run-record $(SYNTH_DIR)/run.json $(CURDIR)/tools/synth.tcl

# A change's logic mapped onto the masters of the spare islands
SPARE_SYNTH = gatesyn $(CURDIR)/tools/spare_synth.tcl

# ======================================================================
# Layout
# ======================================================================

# The stock flow runs on laypnr, which takes OpenROAD's Tcl
OPENROAD_EXE   := $(shell command -v laypnr)
ORFS_TOOL_ARGS  = OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS)
PNR_SCRIPT      = $(OPENROAD_EXE) -exit -no_init -no_splash -threads $(THREADS)

# Timer settings that every layout session of the 1.25 GHz grade reads
# first: the flow's stages through the platform hook, the project's own
# sessions through read_layout.tcl
FLOW_TIMER_TCL := $(CURDIR)/tools/flow_timer.tcl

# laypnr draws no picture, and OpenROAD can't read laypnr's database:
# pictures go through DEF into openroad
IMAGE_SCRIPT    = QT_QPA_PLATFORM=offscreen openroad -exit -no_init -no_splash -threads $(THREADS)

# Worst slack of a final layout with laypnr's joint-input delay on or off
JOINT_SLACK = $(PNR_SCRIPT) tools/joint_inputs_slack.tcl

# ======================================================================
# Equivalence
# ======================================================================

EQ_REFERENCE = gatesyn ref
EQ_CHECK     = eqcheck

# ======================================================================
# Simulation
# ======================================================================

# No control output unknown after reset, in four-state simulation
XCHECK = tools/sim_poppy.sh four-state

# Testbench runs from a random start, given a seed and the runs
SIMULATE_RANDOM = tools/sim_poppy.sh random

# ======================================================================
# Power
# ======================================================================

# Idle window of a final netlist in the simulator, and the OpenSTA
# session that reads its dump
IDLE_SIM   = tools/idle_sim.sh
IDLE_POWER = sta -no_init -no_splash -exit -threads 4
