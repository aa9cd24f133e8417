# ----------------------------------------------------------------------
# corregidor_mhe_func.sdc    Functional mode constraints, ps and fF
# ----------------------------------------------------------------------

# ======================================================================
# Clocks
# ======================================================================

# The core clock's period in ps: 889 in the 1.125 GHz grade, 800 in the
# 1.25 GHz grade, whose flow and sign-off set CLK_PERIOD_PS
set clk_period 889
if {[info exists ::env(CLK_PERIOD_PS)]} {
  set clk_period $::env(CLK_PERIOD_PS)
}

create_clock -name clk      -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Test pins are static in functional use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ======================================================================
# Drivers, loads and derates
# ======================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have typical views only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

source /opt/signoff/sdc.tcl

# ======================================================================
# clk: digest streams and scan chains 0 to 14
# ======================================================================

set core_edge [at_mean_arrival clk]

# Digest input, from the commit fabric across the die
set_input_delay  {*}$core_edge -max 445 [get_ports {din_valid din_data[*]}]
set_input_delay  {*}$core_edge -min 0   [get_ports {din_valid din_data[*]}]
set_output_delay {*}$core_edge -max 445 [get_ports din_ready]
set_output_delay {*}$core_edge -min 0   [get_ports din_ready]

# Digest output, to the tree reducer alongside
set_input_delay  {*}$core_edge -max 355 [get_ports dout_ready]
set_input_delay  {*}$core_edge -min 0   [get_ports dout_ready]
set_output_delay {*}$core_edge -max 355 [get_ports {dout_valid dout_data[*]}]
set_output_delay {*}$core_edge -min 0   [get_ports {dout_valid dout_data[*]}]

# Scan ports carry no functional data. They take the budgets of the
# digest port on their edge, which keeps hold at the chain ends checked.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_edge -max 445 $core_scan_in
set_input_delay  {*}$core_edge -min 0   $core_scan_in
set_output_delay {*}$core_edge -max 355 $core_scan_out
set_output_delay {*}$core_edge -min 0   $core_scan_out

# ======================================================================
# ring_clk: register ring and scan chain 15
# ======================================================================

set ring_edge [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_edge -max 1800 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay  {*}$ring_edge -min 0    [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_edge -max 1800 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_edge -min 0    [get_ports {ring_out_valid ring_out_data[*]}]

# Scan ports of the ring chain, with the ring's budgets
set_input_delay  {*}$ring_edge -max 1800 [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_edge -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$ring_edge -max 1800 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_edge -min 0    [get_ports {scan_out[15]}]

# ======================================================================
# Crossings between clk and ring_clk
# ======================================================================

# The two clocks are asynchronous. Each crossing ends on the first stage
# of a two-flop synchronizer and is bounded to one clk period, so that
# the bits of a synchronized word arrive within one period of each other.

# RUN into clk, single bit
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells -hierarchical *u_run_sync*first_stage*]
set_false_path -hold                    -from [get_clocks ring_clk] -to [get_cells -hierarchical *u_run_sync*first_stage*]

# CONFIG into clk. The ring holds it while RUN is high, and the core
# samples it only while its synchronized RUN is low.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells -hierarchical *u_size_sync*first_stage*]
set_false_path -hold                    -from [get_clocks ring_clk] -to [get_cells -hierarchical *u_size_sync*first_stage*]

# SUBTREES into ring_clk, Gray coded so one bit changes per step
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_cells -hierarchical *u_subtree_sync*first_stage*]
set_false_path -hold                    -from [get_clocks clk] -to [get_cells -hierarchical *u_subtree_sync*first_stage*]

# BUSY into ring_clk, single bit
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_cells -hierarchical *u_busy_sync*first_stage*]
set_false_path -hold                    -from [get_clocks clk] -to [get_cells -hierarchical *u_busy_sync*first_stage*]

# Error toggles into ring_clk, each changing at most once in 16 clk cycles
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_cells -hierarchical *u_error_sync*first_stage*]
set_false_path -hold                    -from [get_clocks clk] -to [get_cells -hierarchical *u_error_sync*first_stage*]

# ======================================================================
# Asynchronous resets
# ======================================================================

# Both resets are asynchronous inputs. Each reaches only the first stage
# of its reset synchronizers (rst_n into clk, ring_rst_n into ring_clk
# and into clk), bounded like the crossings above.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold                    -from [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold                    -from [get_ports ring_rst_n]
