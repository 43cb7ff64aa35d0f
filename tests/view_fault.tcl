# ==============================================================
# view_fault.tcl
# View read-back checks must fail on seeded faults
# ==============================================================

# tclsh tests/view_fault.tcl from the project's root, with VIEWS holding
# the views of make views and ODB their database. The abstract's own
# faults are seeded by tests/abstract_fault.tcl.

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root
source [file join $root scripts view_sessions.tcl]

set views [file normalize $::env(VIEWS)]
set odb   [file normalize $::env(ODB)]
set work  [exec mktemp -d]
set logs  $work

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
  return $path
}

# {name outcome pattern} of every seeded case
set cases {}
proc expect {name outcome pattern command args} {
  lappend ::cases [list $name $outcome $pattern]
  session $name $command {*}$args
}

# --------------------------------------------------------------
# Layout
# --------------------------------------------------------------

# Small layouts of the die's extent: one clean, one with a TopMetal2 box,
# one with a TopVia2 text, one under another top cell and one of half
# the die's width.
set program {
import sys
import klayout.db as db

folder, width, height = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
for name, top, extra in (("intact", "sldc", None), ("topmetal2", "sldc", (134, 0)),
                         ("topvia2", "sldc", (133, 0)), ("top_cell", "chip", None),
                         ("extent", "sldc", None)):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell(top)
    metal1 = layout.layer(8, 0)
    cell.shapes(metal1).insert(db.DBox(0, 0, width / (2 if name == "extent" else 1), height))
    if extra == (134, 0):
        cell.shapes(layout.layer(*extra)).insert(db.DBox(10, 10, 20, 20))
    elif extra:
        cell.shapes(layout.layer(*extra)).insert(db.DText("VDD", 15, 15))
    layout.write("%s/%s.gds" % (folder, name))
}
set lef_text [read_text [file join $views sldc.lef]]
regexp {SIZE\s+(\S+)\s+BY\s+(\S+)} $lef_text -> width height
exec $::env(PYTHON_EXE) -c $program $work $width $height

set check_layout [list tclsh scripts/check_gds_view.tcl]
expect layout_intact pass {check_gds: PASS} \
  [concat $check_layout [list [file join $work intact.gds] $width $height]]
expect layout_topmetal2 fail {FAIL TopMetal2 \(layer 134\): 1 shapes on TopMetal2 134/0} \
  [concat $check_layout [list [file join $work topmetal2.gds] $width $height]]
expect layout_topvia2 fail {FAIL TopVia2 \(layer 133\): 1 shapes on TopVia2 133/0} \
  [concat $check_layout [list [file join $work topvia2.gds] $width $height]]
expect layout_top_cell fail {FAIL top cells chip} \
  [concat $check_layout [list [file join $work top_cell.gds] $width $height]]
expect layout_extent fail {FAIL extent \(0,0;[\d.]+,[\d.]+\), die 0 0 } \
  [concat $check_layout [list [file join $work extent.gds] $width $height]]

# --------------------------------------------------------------
# Mode constraints
# --------------------------------------------------------------

set check_timing [concat $sta [list scripts/check_timing_views.tcl]]
set func_sdc [read_text [file join $views sldc_func.sdc]]
set figures  [file join $views work sldc_func.figures]

expect sdc_intact pass {check_timing slow: PASS} $check_timing \
  VIEWS=$views CORNER=slow VIEW_LIBS=$corner_libs(slow) MODE=func FIGURES=$figures

# The source's own call of the helper, left in
set banner_end [expr {[string first "current_design" $func_sdc]}]
set seeded [string range $func_sdc 0 [expr {$banner_end - 1}]]
append seeded "source /opt/signoff/sdc.tcl\n"
append seeded "set core_clock \[at_mean_arrival clk\]\n"
append seeded [string range $func_sdc $banner_end end]
expect sdc_helper fail {sldc_func\.sdc is not plain SDC: invalid command name "source"} $check_timing \
  VIEWS=$views CORNER=slow VIEW_LIBS=$corner_libs(slow) MODE=func FIGURES=$figures \
  SDC=[write_text [file join $work sldc_func.sdc] $seeded]

# No banner, and the north input budget of in_data[0] cut to 2.9 ns
set seeded [string range $func_sdc $banner_end end]
if {![regsub {set_input_delay 3\.0000 ([^\n]*\[get_ports \{in_data\[0\]\}\])} $seeded \
        {set_input_delay 2.9000 \1} seeded]} {
  puts "view_fault: FAIL sldc_func.sdc has no input delay of 3.0 ns on in_data\[0\] to seed"
  exit 1
}
file mkdir [file join $work values]
expect sdc_values fail {does not open with the banner.*in_data\[0\] max arrival} $check_timing \
  VIEWS=$views CORNER=slow VIEW_LIBS=$corner_libs(slow) MODE=func FIGURES=$figures \
  SDC=[write_text [file join $work values sldc_func.sdc] $seeded]

# --------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------

# The slow extraction without the net of out_valid
set input  [open [file join $views sldc_slow.spef]]
set output [open [file join $work sldc_slow.spef] w]
set id ""
set skipping 0
while {[gets $input line] >= 0} {
  if {$id eq "" && [regexp {^(\*\d+) out_valid$} $line -> id]} {
  } elseif {[string match {\*D_NET *} $line]} {
    set skipping [expr {[lindex $line 1] eq $id}]
  }
  if {!$skipping} {
    puts $output $line
  }
  if {$skipping && $line eq "*END"} {
    set skipping 0
  }
}
close $input
close $output
expect spef_net fail {sldc_slow\.spef leaves 1 loaded drivers unannotated} $check_timing \
  VIEWS=$views CORNER=slow VIEW_LIBS=$corner_libs(slow) SPEF=[file join $work sldc_slow.spef]

# --------------------------------------------------------------
# Netlist
# --------------------------------------------------------------

# One instance of a cell that no library holds
set netlist [read_text [file join $views sldc.v]]
if {![regsub {\n(\s*)sg13g2_buf_1 } $netlist "\n\\1sg13g2_buf_0 " netlist]} {
  puts "view_fault: FAIL sldc.v has no sg13g2_buf_1 to seed"
  exit 1
}
expect netlist_cell fail {sldc\.v has 1 instances without a Liberty cell: sg13g2_buf_0} $check_timing \
  VIEWS=$views CORNER=slow VIEW_LIBS=$corner_libs(slow) NETLIST=[write_text [file join $work sldc.v] $netlist]

# --------------------------------------------------------------
# Timing models
# --------------------------------------------------------------

# The slow model offered as the fast one
expect arcs_corner fail {in_data\[0\] setup rise: model -1\.\d+ ns, netlist -0\.\d+ ns} $check_timing \
  VIEWS=$views CORNER=fast VIEW_LIBS=$corner_libs(fast) MODEL=[file join $views sldc_slow.lib] \
  ARCS=[file join $work arcs_fast.txt]

# A group of the model and its contents
proc without_group {lines start} {
  set depth 0
  for {set end $start} {$end < [llength $lines]} {incr end} {
    set line [lindex $lines $end]
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} break
  }
  return [lreplace $lines $start $end]
}

# The slow model without ring_out, and the fast one without its arcs
file mkdir [file join $work models]
set lines [split [read_text [file join $views sldc_slow.lib]] \n]
set lines [without_group $lines [lsearch -regexp $lines {^\s*pin\("ring_out"\)}]]
set slow_model [write_text [file join $work models sldc_slow.lib] [join $lines \n]]
set lines [split [read_text [file join $views sldc_fast.lib]] \n]
while {[set start [lsearch -regexp $lines {^\s*timing\(\)}]] >= 0} {
  set lines [without_group $lines $start]
}
set fast_model [write_text [file join $work models sldc_fast.lib] [join $lines \n]]
expect liberty_pins fail {sldc_slow\.lib lacks 1 ports: ring_out.*sldc_fast\.lib has no timing arcs} \
  [concat $openroad [list scripts/check_views.tcl]] \
  ODB=$odb LEF=[file join $views sldc.lef] LIBERTY=[list $slow_model $fast_model]

# --------------------------------------------------------------
# Result
# --------------------------------------------------------------

wait_sessions

set misses 0
foreach case $cases {
  lassign $case name outcome pattern
  set text [read_text [file join $logs $name.log]]
  set passed [expr {$name ni $failed}]
  if {($outcome eq "pass") != $passed || ![regexp $pattern $text]} {
    puts "view_fault: $name: expected the check to $outcome, matching \"$pattern\""
    puts $text
    incr misses
  } else {
    puts "view_fault: $name: check [expr {$passed ? "passed" : "failed"}] as expected"
    foreach line [split $text \n] {
      if {[regexp {^check_\w+( \w+)?: FAIL \S} $line]} {
        puts "  $line"
      }
    }
  }
}

file delete -force $work
if {$misses > 0} {
  puts "view_fault: FAIL ($misses)"
  exit 1
}
puts "view_fault: PASS"
