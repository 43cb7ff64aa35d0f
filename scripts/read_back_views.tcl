# ============================================================
# read_back_views.tcl
# Every hand-off view read back in a session of its own
# ============================================================

# tclsh scripts/read_back_views.tcl with ODB and VIEWS set, or sourced by
# scripts/write_views.tcl once it has written the views. The abstract and
# the models are read against the database, the layout by KLayout, and
# the netlist with each corner's parasitics in OpenSTA, without the
# helper that the source constraints call.

if {![info exists root]} {
  set root [file normalize [file join [file dirname [info script]] ..]]
  cd $root
  source [file join $root scripts view_sessions.tcl]
  set views [file normalize $::env(VIEWS)]
  set odb   [file normalize $::env(ODB)]
  set logs  [file join $views logs]
  set work  [file join $views work]
  file mkdir $logs
}

set lef [file join $views sldc.lef]
set file [open $lef]
regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} [read $file] -> width height
close $file

# ------------------------------------------------------------
# Sessions
# ------------------------------------------------------------

session check_abstract [concat $openroad [list scripts/check_views.tcl]] \
  ODB=$odb LEF=$lef LIBERTY=[list [file join $views sldc_slow.lib] [file join $views sldc_fast.lib]]
session check_layout [list tclsh scripts/check_gds_view.tcl [file join $views sldc.gds] $width $height]
foreach mode {func shift} {
  session check_sdc_$mode [concat $sta [list scripts/check_timing_views.tcl]] \
    VIEWS=$views CORNER=slow VIEW_LIBS=$corner_libs(slow) \
    MODE=$mode FIGURES=[file join $work sldc_$mode.figures]
}
foreach corner {slow fast} {
  session check_arcs_$corner [concat $sta [list scripts/check_timing_views.tcl]] \
    VIEWS=$views CORNER=$corner VIEW_LIBS=$corner_libs($corner) \
    ARCS=[file join $work arcs_$corner.txt]
}
set read_back [lmap job $pending {lindex $job 0}]
wait_sessions

foreach name $read_back {
  foreach line [log_lines $name {^check_\w+( \w+)?: }] {
    puts $line
  }
}

# ------------------------------------------------------------
# Arc table
# ------------------------------------------------------------

set table [file join $views arcs.txt]
set output [open $table w]
puts $output "Boundary arcs of sldc_slow.lib and sldc_fast.lib against the netlist's own timing"
puts $output "with the same parasitics in OpenSTA, without derates, uncertainty or driving cells,"
puts $output "and with 25 fF on the outputs. Differences are the model less the netlist. A check or"
puts $output "an insertion delay is bounded by 1 ps of rounding. An output adds the Elmore delay of"
puts $output "its wire from the driver to the pin on the 25 fF, which the model leaves out."
puts $output ""
puts $output [format "%-6s %-28s %9s %9s %8s %8s  %s" corner arc "model ns" "sta ns" "diff ps" "bound ps" ""]
foreach corner {slow fast} {
  set rows [file join $work arcs_$corner.txt]
  if {[file exists $rows]} {
    set file [open $rows]
    puts -nonewline $output [read $file]
    close $file
  }
}
close $output
puts "VIEW arcs: $table"

# ------------------------------------------------------------
# Summary
# ------------------------------------------------------------

set problems {}
foreach name $failed {
  lappend problems "session $name failed, see [file join $logs $name.log]"
}
foreach view {sldc.lef sldc_slow.lib sldc_fast.lib sldc.v sldc_slow.spef sldc_fast.spef
              sldc_func.sdc sldc_shift.sdc sldc.gds arcs.txt} {
  if {![file exists [file join $views $view]]} {
    lappend problems "$view not written"
  }
}
if {[llength $problems] > 0} {
  foreach problem $problems {
    puts "VIEW FAIL: $problem"
  }
  exit 1
}
puts "VIEW PASS: every view in $views read back"
exit 0
