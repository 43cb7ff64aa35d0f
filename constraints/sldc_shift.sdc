# ============================================================
# sldc_shift.sdc
# Scan shift mode constraints of the sldc block
# ============================================================

# the tester shifts both clock domains at 25 MHz
set clk_period      40.0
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

# Scan shift: every flop takes its scan input and the clock gates stay open.
set_case_analysis 1 [get_ports scan_en]
# Same mode: test_mode hands the resets to the pins, past their synchronizers.
set_case_analysis 1 [get_ports test_mode]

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

# rst_n drives every flop's reset straight from the pin in test mode. Bound
# the reset tree to one shift cycle so that it settles between shifts.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Same input: the pin has no clock, so its hold check means nothing.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n drives the ring's resets from the pin, with the same bound.
set_max_delay $ring_clk_period -ignore_clock_latency -from [get_ports ring_rst_n]
# Same input: the pin has no clock, so its hold check means nothing.
set_false_path -hold -from [get_ports ring_rst_n]

# ------------------------------------------------------------
# Clock crossings
# ------------------------------------------------------------

# The tester shifts both clocks at one period. Chain 8 hands its bits
# between them through lockup latches, which hold each bit for half a
# cycle, so the rising edges of the two clocks may lie up to 10 ns apart
# either way. The hand-offs are timed with that offset as uncertainty.
set shift_clock_offset 10.0
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks ring_clk] -setup [expr {$shift_clock_offset + 0.225}]
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks ring_clk] -hold  [expr {$shift_clock_offset + 0.05}]
set_clock_uncertainty -from [get_clocks ring_clk] -to [get_clocks clk] -setup [expr {$shift_clock_offset + 0.225}]
set_clock_uncertainty -from [get_clocks ring_clk] -to [get_clocks clk] -hold  [expr {$shift_clock_offset + 0.05}]

# With scan_en at 1 every scan flop takes SCD and ignores D, so the
# functional crossings into D pins carry nothing while shifting. They keep
# the bound of one shift cycle that every crossing has, with no hold check.
foreach {launch capture} {clk ring_clk ring_clk clk} {
  set data_pins {}
  foreach pin [all_registers -clock $capture -data_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $pin lib_pin_name] eq "D" && [string match sg13g2_sdf* [get_property $cell ref_name]]} {
      lappend data_pins $pin
    }
  }
  set_max_delay $clk_period -ignore_clock_latency -from [get_clocks $launch] -to $data_pins
  # Same paths: a D pin is not read in shift mode, so no hold relation exists.
  set_false_path -hold -from [get_clocks $launch] -to $data_pins
}
