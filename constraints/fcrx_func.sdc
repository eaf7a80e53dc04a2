# ------------------------------------------------------------------------------
#  fcrx_func.sdc : functional mode constraints
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
#  Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period 8.368  [get_ports core_clk]
create_clock -name line_clk -period 9.411  [get_ports line_clk]
create_clock -name apb_clk  -period 20.000 [get_ports apb_clk]

set_clock_uncertainty -setup 0.252 [get_clocks core_clk]
set_clock_uncertainty -setup 0.283 [get_clocks line_clk]
set_clock_uncertainty -setup 0.600 [get_clocks apb_clk]
set_clock_uncertainty -hold  0.050 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source [file join [file dirname [info script]] fcrx_grade.sdc]

# ------------------------------------------------------------------------------
#  Mode and boundary
# ------------------------------------------------------------------------------

# Functional mode: every flop loads its functional input
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the reset synchronizers drive the resets
set_case_analysis 0 [get_ports scan_mode]

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# ------------------------------------------------------------------------------
#  line_clk: PCS A and B
# ------------------------------------------------------------------------------

set pcs_inputs  [get_ports {pcs_a_data* pcs_a_k* pcs_a_sync pcs_b_data* pcs_b_k* pcs_b_sync}]
set pcs_outputs [get_ports {pcs_a_r_rdy pcs_b_r_rdy}]

set outside [at_mean_arrival line_clk]
set_input_delay  {*}$outside -max 3.8 $pcs_inputs
set_input_delay  {*}$outside -min 0.0 $pcs_inputs
set_output_delay {*}$outside -max 3.8 $pcs_outputs
set_output_delay {*}$outside -min 0.0 $pcs_outputs

# line_rst_n is asynchronous and only reaches its synchronizer: bounded by
# one line period
set_max_delay 9.411 -ignore_clock_latency -from [get_ports line_rst_n]
# line_rst_n is asynchronous: no hold check
set_false_path -hold -from [get_ports line_rst_n]

# ------------------------------------------------------------------------------
#  core_clk: host stream, read port and page return
# ------------------------------------------------------------------------------

set host_inputs  [get_ports -filter "direction == input" host_*]
set host_outputs [get_ports -filter "direction == output" host_*]

set outside [at_mean_arrival core_clk]
set_input_delay  {*}$outside -max 4.2 $host_inputs
set_input_delay  {*}$outside -min 0.0 $host_inputs
set_output_delay {*}$outside -max 4.2 $host_outputs
set_output_delay {*}$outside -min 0.0 $host_outputs

# core_rst_n is asynchronous and only reaches its synchronizer: bounded by
# one core period
set_max_delay 8.368 -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n is asynchronous: no hold check
set_false_path -hold -from [get_ports core_rst_n]

# ------------------------------------------------------------------------------
#  apb_clk: APB3
# ------------------------------------------------------------------------------

set apb_inputs  [get_ports -filter "direction == input" apb_p*]
set apb_outputs [get_ports -filter "direction == output" apb_p*]

set outside [at_mean_arrival apb_clk]
set_input_delay  {*}$outside -max 10.0 $apb_inputs
set_input_delay  {*}$outside -min 0.0  $apb_inputs
set_output_delay {*}$outside -max 10.0 $apb_outputs
set_output_delay {*}$outside -min 0.0  $apb_outputs

# apb_rst_n is asynchronous and only reaches its synchronizer: bounded by
# one APB period
set_max_delay 20.000 -ignore_clock_latency -from [get_ports apb_rst_n]
# apb_rst_n is asynchronous: no hold check
set_false_path -hold -from [get_ports apb_rst_n]

# ------------------------------------------------------------------------------
#  Scan ports
# ------------------------------------------------------------------------------

# Chains 0 to 4 shift on core_clk, 5 and 6 on line_clk and 7 on apb_clk.
# Scan data moves only in shift mode, where the budget is 10 ns; here the
# ports keep a budget that fits the functional periods.
foreach {clock chains} {core_clk {0 1 2 3 4} line_clk {5 6} apb_clk {7}} {
  set scan_inputs  [get_ports [lmap chain $chains {string cat "scan_in\[$chain\]"}]]
  set scan_outputs [get_ports [lmap chain $chains {string cat "scan_out\[$chain\]"}]]
  set outside [at_mean_arrival $clock]
  set_input_delay  {*}$outside -max 2.0 $scan_inputs
  set_input_delay  {*}$outside -min 0.0 $scan_inputs
  set_output_delay {*}$outside -max 2.0 $scan_outputs
  set_output_delay {*}$outside -min 0.0 $scan_outputs
}

# ------------------------------------------------------------------------------
#  Crossings
# ------------------------------------------------------------------------------

# Every crossing is bounded by the shorter of its two periods, core_clk's
# 8.368 ns. A Gray-coded bus must settle within one period of its launching
# clock, or a sample can see two of its changes, and the core_clk launches
# (read pointers, released-credit counts) are the tightest case.
set crossing_bound 8.368

# Line to core (FIFO words behind Gray pointers, pointers and line_ready into
# synchronizers)
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks line_clk] -to [get_clocks core_clk]
# Line to core: asynchronous, no hold check
set_false_path -hold -from [get_clocks line_clk] -to [get_clocks core_clk]

# Core to line (Gray read pointers, Gray released-credit counts, core_ready
# into synchronizers): bounded by the core period, not the longer line period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks line_clk]
# Core to line: asynchronous, no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks line_clk]

# APB to core (configuration behind toggle handshakes)
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
# APB to core: asynchronous, no hold check
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

# Core to APB (toggle acknowledges and read data behind them): bounded by the
# core period, not the longer APB period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
# Core to APB: asynchronous, no hold check
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
