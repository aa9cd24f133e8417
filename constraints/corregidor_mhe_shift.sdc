# ----------------------------------------------------------------------
# corregidor_mhe_shift.sdc    Scan shift mode constraints, ps and fF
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

create_clock -name clk      -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# Shift: reset synchronizers bypassed, chains and clock gates enabled
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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
# clk: chains 0 to 14 and the digest streams
# ======================================================================

set core_edge [at_mean_arrival clk]

set core_inputs  [get_ports {din_valid din_data[*] dout_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_outputs [get_ports {din_ready dout_valid dout_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

set_input_delay  {*}$core_edge -max 4000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

# ======================================================================
# ring_clk: chain 15 and the register ring
# ======================================================================

set ring_edge [at_mean_arrival ring_clk]

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*] scan_in[15]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[15]}]

set_input_delay  {*}$ring_edge -max 4000 $ring_inputs
set_input_delay  {*}$ring_edge -min 0    $ring_inputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs
set_output_delay {*}$ring_edge -min 0    $ring_outputs

# ======================================================================
# Crossings between clk and ring_clk
# ======================================================================

# The clocks stay asynchronous in shift, since no chain crosses between
# them. The functional crossings keep the bound of the functional mode.

# RUN into clk
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells -hierarchical *u_run_sync*first_stage*]
set_false_path -hold                    -from [get_clocks ring_clk] -to [get_cells -hierarchical *u_run_sync*first_stage*]

# CONFIG into clk, held by the ring while RUN is high
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells -hierarchical *u_size_sync*first_stage*]
set_false_path -hold                    -from [get_clocks ring_clk] -to [get_cells -hierarchical *u_size_sync*first_stage*]

# SUBTREES into ring_clk, Gray coded
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_cells -hierarchical *u_subtree_sync*first_stage*]
set_false_path -hold                    -from [get_clocks clk] -to [get_cells -hierarchical *u_subtree_sync*first_stage*]

# BUSY into ring_clk
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_cells -hierarchical *u_busy_sync*first_stage*]
set_false_path -hold                    -from [get_clocks clk] -to [get_cells -hierarchical *u_busy_sync*first_stage*]

# Error toggles into ring_clk
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_cells -hierarchical *u_error_sync*first_stage*]
set_false_path -hold                    -from [get_clocks clk] -to [get_cells -hierarchical *u_error_sync*first_stage*]

# ======================================================================
# Asynchronous resets
# ======================================================================

# The resets stay asynchronous inputs in shift. With the synchronizers
# bypassed they reach the reset nets directly, under the same bound.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold                    -from [get_ports rst_n]
set_max_delay $clk_period -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold                    -from [get_ports ring_rst_n]
