# ============================================================
# balance.tcl
# Tap delays, lane roots and macro lead on the built tree
# ============================================================

# The cells that set the tree's balances are chosen once the tree below
# the taps is built and sized, at the slow corner, each from a short list
# of buffers and delay cells:
#   lane gates     the trunk buffer ahead of a lane's gates, which moves
#                  the lane's macros and gated registers together; it sets
#                  the macros the planned lead ahead of the target
#   lane root      the cell between a lane gate and its registers' tree,
#                  which sets the lane's gated registers on the target
#   tap chain      the tap's buffer and its two delay cells, which set the
#                  tap's free-running registers on the lane's gated ones
#   tap gates      the buffer after a tap's first delay cell, which sets
#                  the registers of the tap's gates on the lane's
#   macro lead     the cell ahead of a lane's two macro roots, which trims
#                  the macros' lead on the lane's registers
# LP_ARRIVAL_GOAL is the registers' mean clock arrival that sign-off's
# port budgets count from, in ns at the slow corner with wires estimated
# from placement. The lanes' gated registers are first set on it, and
# then on it less the miss of the whole, in rounds.
source /opt/signoff/sdc.tcl
source $::env(LP_DIR)/swap_master.tcl
set goal      $::env(LP_ARRIVAL_GOAL)
set target    $goal
set lead_goal $::env(LP_MACRO_LEAD)
set block     [ord::get_db_block]

set root_choices  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set lane_choices  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set chain_choices {sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set gate_choices  {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set tap_choices   {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set lead_choices  {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc ::set_master {name master} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "Clock cell $name not found"
  }
  ::swap_master $inst $master
}

# Tries each master in turn and keeps the one whose figure comes nearest
# its goal. The figure is a command that returns a number.
proc ::choose_master {name choices figure goal} {
  set best ""
  foreach master $choices {
    ::set_master $name $master
    set error [expr {abs([{*}$figure] - $goal)}]
    if {$best eq "" || $error < $best_error} {
      set best $master
      set best_error $error
    }
  }
  ::set_master $name $best
  return $best
}

proc ::group_mean {groups names} {
  set pins {}
  foreach name $names {
    if {[dict exists $groups $name]} {
      lappend pins {*}[dict get $groups $name]
    }
  }
  return [lindex [::mean_arrival $pins] 0]
}

proc ::lead {groups lane registers} {
  return [expr {$registers - [::group_mean $groups [list macros_$lane]]}]
}

set groups [::clock_group_pins]

# ------------------------------------------------------------
# Lane roots and macro lead
# ------------------------------------------------------------

set lanes {}
foreach inst [$block getInsts] {
  if {[regexp {^(lane_slot\\\[(\d+)\\\]\.lane_unit/lane_clk)_delay_buffer$} [$inst getName] -> prefix lane]} {
    dict set lanes $lane $prefix
  }
}
if {[dict size $lanes] == 0} {
  utl::error FLW 961 "No lane roots found"
}

# Each cell loads the one before it, so the choices are made twice over
# in each round.
foreach round {1 2 3} {
foreach pass {1 2} {
  dict for {lane prefix} $lanes {
    set chosen [::choose_master clk_lane_${lane}_gates_buffer $lane_choices \
      [list ::group_mean $groups [list macros_$lane]] [expr {$target - $lead_goal}]]
    utl::info FLW 966 "Pass $pass, lane $lane gates buffer: $chosen"
    set chosen [::choose_master ${prefix}_delay_buffer $root_choices \
      [list ::group_mean $groups [list gated_$lane]] $target]
    utl::info FLW 962 "Pass $pass, lane $lane root: $chosen"
    set gated [::group_mean $groups [list gated_$lane]]

    foreach side {west east} {
      if {[dict exists $groups tap_${lane}_$side]} {
        set chosen [::choose_master clk_tap_${lane}_${side}_buffer $tap_choices \
          [list ::group_mean $groups [list tap_${lane}_$side]] $gated]
        utl::info FLW 968 "Pass $pass, lane $lane $side tap, buffer: $chosen"
        foreach stage {1 2} {
          set chosen [::choose_master clk_tap_${lane}_${side}_delay_$stage $chain_choices \
            [list ::group_mean $groups [list tap_${lane}_$side]] $gated]
          utl::info FLW 963 "Pass $pass, lane $lane $side tap, delay cell $stage: $chosen"
        }
      }
      if {[dict exists $groups tap_gates_${lane}_$side]} {
        set chosen [::choose_master clk_tap_${lane}_${side}_gates_buffer $gate_choices \
          [list ::group_mean $groups [list tap_gates_${lane}_$side]] $gated]
        utl::info FLW 964 "Pass $pass, lane $lane $side tap, gates buffer: $chosen"
      }
    }

    set registers [::group_mean $groups [list gated_$lane tap_${lane}_west tap_${lane}_east \
      tap_gates_${lane}_west tap_gates_${lane}_east]]
    set chosen [::choose_master ${prefix}_lead_buffer $lead_choices \
      [list ::lead $groups $lane $registers] $lead_goal]
    utl::info FLW 965 [format "Pass %d, lane %d macro lead: %s, %.3f ns" $pass $lane $chosen \
      [::lead $groups $lane $registers]]
  }
}
  set arrival [mean_clock_arrival clk slow]
  utl::info FLW 967 [format "Round %d: gated registers on %.3f ns, mean clock arrival %.3f ns for a goal of %.3f ns" \
    $round $target $arrival $goal]
  set target [expr {$target + $goal - $arrival}]
}
