# ============================================================
# port_figures.tcl
# Port timing figures compared across constraint views
# ============================================================

# For a few ports on every edge, the arrival at an input or the required
# time at an output, and the worst slack through the port, at both
# sides. The session that writes a mode's constraints records them, and
# the read-back on the netlist must find the same.
set sample_inputs  {in_data[0] in_valid out_ready ring_in scan_in[0]}
set sample_outputs {in_ready out_valid out_data[0] stat_valid ring_out scan_out[0]}

# {port side figure value} for each figure, "none" where no path is timed
proc port_figures {} {
  set figures {}
  foreach direction {input output} {
    foreach port [set ::sample_${direction}s] {
      foreach side {max min} {
        if {$direction eq "input"} {
          set ends [find_timing_paths -from [get_ports $port] -path_delay $side]
        } else {
          set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
        }
        if {[llength $ends] == 0} {
          lappend figures [list $port $side none 0]
          continue
        }
        set slack  [get_property [lindex $ends 0] slack]
        set points [get_property [lindex $ends 0] points]
        if {$direction eq "input"} {
          set value [get_property [lindex $points 0] arrival]
          lappend figures [list $port $side arrival [format %.4f $value]]
        } else {
          # setup slack is required minus arrival, hold slack the reverse
          set arrival [get_property [lindex $points end] arrival]
          set value [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
          lappend figures [list $port $side required [format %.4f $value]]
        }
        lappend figures [list $port $side slack [format %.4f $slack]]
      }
    }
  }
  return $figures
}
