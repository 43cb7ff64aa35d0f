# ==============================================================
# clock_power.tcl
# Clock net loads, capacitance and wire length
# ==============================================================

# Run by clock_power.py, which names the inputs of sign-off's own power
# run: LIBS (a Tcl list), ODB, SPEF, CLOCKS (sign-off's clocks.log) and
# OUT. Capacitances are written in farads, lengths in microns.
foreach name {LIBS ODB SPEF CLOCKS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock_power: set $name"
    exit 1
  }
}

if {[catch {

# ------------------------------------------------------------
# Design
# ------------------------------------------------------------

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# Same divider handling as sign-off, so every net finds its parasitics.
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /

set scene [sta::cmd_scene]
set dbu   [[ord::get_db_block] getDbUnitsPerMicron]

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# Centre-line length of the routed wire, vias left out.
set path_itr   [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_length {wire} {
  global path_itr path path_shape
  $path_itr begin $wire
  set total 0
  while {[$path_itr getNextPath $path]} {
    set point [$path cget -point]
    while {[$path_itr getNextShape $path_shape]} {
      set next [$path_shape cget -point]
      incr total [expr {abs([$next getX] - [$point getX]) + abs([$next getY] - [$point getY])}]
      set point $next
    }
  }
  return $total
}

# ------------------------------------------------------------
# Clock instances and sources
# ------------------------------------------------------------

set clock_insts [dict create]
set sources {}
set log [open $::env(CLOCKS)]
while {[gets $log line] >= 0} {
  switch -- [lindex $line 0] {
    GROUP {
      if {[lindex $line 1] eq "clock"} {
        dict set clock_insts [lindex $line 2] 1
      }
    }
    CLOCK {
      lappend sources [lindex $line 1]
    }
  }
}
close $log

set nets [dict create]
foreach source $sources {
  # A top port's net carries the port's name in the database.
  set net [get_nets -quiet $source]
  if {$net eq "" || [get_full_name [get_ports -quiet -of_objects $net]] ne $source} {
    error "clock source $source is no port net of the design"
  }
  dict set nets [plain $net] $net
}

set found  0
set leaves [sta::network_leaf_instances]
foreach inst $leaves {
  if {![dict exists $clock_insts [plain $inst]]} continue
  incr found
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin direction] ne "output"} continue
    set net [$pin net]
    if {$net eq "NULL"} continue
    dict set nets [plain $net] $net
  }
}
if {$found != [dict size $clock_insts]} {
  error "[expr {[dict size $clock_insts] - $found}] clock instances of $::env(CLOCKS) not in the database"
}

# ------------------------------------------------------------
# Nets
# ------------------------------------------------------------

set out [open $::env(OUT) w]
foreach source $sources {
  puts $out [join [list SOURCE $source] \t]
}
puts $out [join [list INSTANCES [llength $leaves]] \t]
dict for {name net} $nets {
  set length -
  set db_net [sta::sta_to_db_net $net]
  if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
    set length [expr {[wire_length [$db_net getWire]] / double($dbu)}]
  }
  puts $out [join [list NET $name [$net wire_capacitance $scene max] \
                     [$net pin_capacitance $scene max] $length] \t]

  foreach port [get_ports -quiet -of_objects $net] {
    puts $out [join [list PORT $name [get_full_name $port] [get_property $port direction]] \t]
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    set inst     [$pin instance]
    set lib_port [$pin liberty_port]
    set clock 0
    set cap   0
    if {$lib_port ne "NULL"} {
      set clock [get_property $lib_port is_clock]
      set cap   [$lib_port capacitance $scene max]
    }
    puts $out [join [list PIN $name [plain $inst] [get_property $inst ref_name] \
                       [$pin port_name] [get_property $pin direction] $clock $cap] \t]
  }
}

# ------------------------------------------------------------
# Macros and pads
# ------------------------------------------------------------

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isPad]} {
    puts $out [join [list MASTER [string map {\\ {}} [$inst getName]] [$master getName] [$master getType]] \t]
  }
}
puts $out END
close $out
puts "clock_power: [dict size $nets] nets, $found clock instances"

} message]} {
  puts "clock_power: $message"
  exit 1
}
exit 0
