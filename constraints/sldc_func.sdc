# ============================================================
# sldc_func.sdc
# Functional mode constraints of the sldc block
# ============================================================

set clk_period      7.5
set ring_clk_period 40.0

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------

create_clock -name clk      -period $clk_period      [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]

set_clock_uncertainty -setup 0.225 [all_clocks]
set_clock_uncertainty -hold  0.05  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------

# Scan shift is off and the resets come through their synchronizers.
set_case_analysis 0 [get_ports scan_en]
# Same mode: test_mode only bypasses the reset synchronizers for scan test.
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------
# Port drive and load
# ------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.025 [all_inputs]
set_load 0.025 [all_outputs]

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------
# Core clock interfaces
# ------------------------------------------------------------

set core_clock [at_mean_arrival clk]

# read formatter, north edge
set north_inputs  [get_ports {in_valid in_data[*] in_lane[*] in_dset in_last}]
set north_outputs [get_ports {in_ready in_room[*]}]
set_input_delay  {*}$core_clock -max 3.0 $north_inputs
set_input_delay  {*}$core_clock -min 0.0 $north_inputs
set_output_delay {*}$core_clock -max 3.0 $north_outputs
set_output_delay {*}$core_clock -min 0.0 $north_outputs

# buffer manager, south edge
set south_inputs  [get_ports out_ready]
set south_outputs [get_ports {out_valid out_data[*] out_lane[*] out_keep[*] out_last}]
set_input_delay  {*}$core_clock -max 3.4 $south_inputs
set_input_delay  {*}$core_clock -min 0.0 $south_inputs
set_output_delay {*}$core_clock -max 3.4 $south_outputs
set_output_delay {*}$core_clock -min 0.0 $south_outputs

# record manager, west end
set status_outputs [get_ports stat_*]
set_output_delay {*}$core_clock -max 3.8 $status_outputs
set_output_delay {*}$core_clock -min 0.0 $status_outputs

# scan ports, half the period
set scan_inputs  [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$core_clock -max [expr {$clk_period / 2}] $scan_inputs
set_input_delay  {*}$core_clock -min 0.0 $scan_inputs
set_output_delay {*}$core_clock -max [expr {$clk_period / 2}] $scan_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_outputs

# ------------------------------------------------------------
# Ring clock interfaces
# ------------------------------------------------------------

set ring_clock [at_mean_arrival ring_clk]

set ring_inputs [get_ports {ring_in ring_shift ring_capture ring_update}]
set_input_delay  {*}$ring_clock -max 18.0 $ring_inputs
set_input_delay  {*}$ring_clock -min 0.0  $ring_inputs
set_output_delay {*}$ring_clock -max 18.0 [get_ports ring_out]
set_output_delay {*}$ring_clock -min 0.0  [get_ports ring_out]

# ------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------

# rst_n is asynchronous and released through a synchronizer. Bound its
# wire to one core cycle so that an assertion reaches every stage at once.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Same input: the pin has no clock, so its hold check means nothing.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous and released through a synchronizer on each
# clock, with a bound of one ring_clk cycle on its wire.
set_max_delay $ring_clk_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Same input: the pin has no clock, so its hold check means nothing.
set_false_path -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------

# Configuration reaches clk as held data behind a synchronized toggle. The
# data must settle within one core cycle, before the toggle is seen.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# Same crossing: the clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Counter snapshots reach ring_clk as held data behind a request and an
# acknowledge, with the same one-core-cycle bound on the data.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Same crossing: the clocks are asynchronous, so no hold relation exists.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Capture round trip. A capture loads at the third ring_clk edge only if
# the request reaches the first clk stage, and the acknowledge that
# toggles four clk edges later reaches the first ring_clk stage, within
# one ring_clk period. That leaves 40 - 4 x 7.5 = 10 ns for the two wires,
# of which each gets 4.5 ns and 1 ns is left for the skew of each clock
# between the two flops that it clocks.
set round_trip_budget [expr {$ring_clk_period - 4 * $clk_period}]
set crossing_wire     [expr {($round_trip_budget - 1.0) / 2}]
set request_flop      [get_pins ring/snapshot_request*/CLK]
set request_stage     [get_pins ring_core/ring_sync/stage1?0?*/D]
set ack_flop          [get_pins ring_core/snapshot_ack*/CLK]
set ack_stage         [get_pins ring/core_sync/stage1?1?*/D]
set_max_delay $crossing_wire -ignore_clock_latency -from $request_flop -to $request_stage
# Same round trip, acknowledge wire.
set_max_delay $crossing_wire -ignore_clock_latency -from $ack_flop -to $ack_stage
