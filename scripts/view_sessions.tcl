# ============================================================
# view_sessions.tcl
# Libraries and parallel tool sessions for the views
# ============================================================

set stdcell_libs $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_libs    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set sram         RM_IHPSG13_2P_256x32_c2_bm_bist
set corner_libs(slow) [list $stdcell_libs/sg13g2_stdcell_slow_1p08V_125C.lib \
                            $sram_libs/${sram}_slow_1p08V_125C.lib]
set corner_libs(fast) [list $stdcell_libs/sg13g2_stdcell_fast_1p32V_m40C.lib \
                            $sram_libs/${sram}_fast_1p32V_m55C.lib]

set openroad [list openroad -no_init -no_splash -threads 1 -exit]
set sta      [list sta -no_init -no_splash -threads 1 -exit]

# ------------------------------------------------------------
# Sessions
# ------------------------------------------------------------

# Every session runs on one thread, at most four at once. A session's
# output goes to its log in $logs.
set pending {}
set running {}
set failed  {}
set limit   4

proc session {name command args} {
  set log [file join $::logs $name.log]
  lappend ::pending [list $name [list env {*}$args {*}$command] $log]
}

proc launch {} {
  while {[dict size $::running] < $::limit && [llength $::pending] > 0} {
    set ::pending [lassign $::pending job]
    lassign $job name command log
    set channel [open "|$command 2>@1" r]
    fconfigure $channel -blocking 0
    fileevent $channel readable [list session_output $channel]
    dict set ::running $channel [list $name [open $log w]]
  }
}

proc session_output {channel} {
  lassign [dict get $::running $channel] name log
  puts -nonewline $log [read $channel]
  if {![eof $channel]} {
    return
  }
  close $log
  fconfigure $channel -blocking 1
  if {[catch {close $channel}]} {
    lappend ::failed $name
  }
  dict unset ::running $channel
  launch
  set ::changed 1
}

# every session given so far, run to its end
proc wait_sessions {} {
  launch
  while {[dict size $::running] > 0 || [llength $::pending] > 0} {
    vwait ::changed
  }
}

# the lines of a session's log that match the pattern
proc log_lines {name pattern} {
  set file [open [file join $::logs $name.log]]
  set lines [lsearch -all -inline -regexp [split [read $file] \n] $pattern]
  close $file
  return $lines
}
