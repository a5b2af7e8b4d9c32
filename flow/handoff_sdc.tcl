lassign $argv sdc facts out label
if {[llength $argv] != 4} {
  puts "handoff sdc: usage: tclsh flow/handoff_sdc.tcl SDC STA_FACTS OUT LABEL"
  exit 1
}

proc stop {message} {
  puts "handoff sdc: $message"
  exit 1
}

foreach file [list $sdc $facts] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "missing input $file"
  }
}

# arrivals that sign-off measured
# sign-off writes a reference line for each register that an SDC's port delays count
# from: the clock, the register's clock pin and its arrival midway between early and late.
set reference {}
set channel [open $facts]
while {[gets $channel line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "reference"} continue
  lassign $fields - clock pin time
  if {[dict exists $reference $clock]} {
    stop "$facts names two reference registers for $clock"
  }
  dict set reference $clock [list $pin $time]
}
close $channel

# commands that pass through as written
set commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_timing_derate set_case_analysis
  set_driving_cell set_drive set_input_transition set_load set_fanout_load set_max_transition
  set_max_capacitance set_max_fanout set_false_path set_multicycle_path set_max_delay
  set_min_delay set_disable_timing set_operating_conditions group_path
}
set objects {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks all_registers}

# the SDC runs in an interpreter of its own, whose SDC commands write text
set reader [interp create]
$reader eval {rename source {}}
$reader eval {rename exit {}}

set lines {}
set notes {}
set derate {}

proc word {text} {
  if {[string match {\[*\]} $text] || [regexp {^[-+]?[0-9.eE+-]+$|^-?[A-Za-z_][A-Za-z0-9_]*$} $text]} {
    return $text
  }
  return [list $text]
}

proc emit {command args} {
  global lines
  lappend lines [join [concat $command [lmap arg $args {word $arg}]] " "]
}

proc object {command args} {
  return "\[[join [concat $command [lmap arg $args {word $arg}]] " "]\]"
}

proc sourced {file} {
  if {$file ne "/opt/signoff/sdc.tcl"} {
    stop "$::sdc sources $file, which the hand-off cannot carry"
  }
}

proc mean_arrival {clock} {
  global reference notes derate
  if {![dict exists $reference $clock]} {
    stop "$::facts holds no reference register for $clock"
  }
  foreach side {early late} {
    if {![dict exists $derate $side]} {
      dict set derate $side 1.0
    }
    dict set derate $side [lsort -unique [dict get $derate $side]]
    if {[llength [dict get $derate $side]] != 1} {
      stop "the arrival of $clock needs one $side derate, and the SDC sets [dict get $derate $side]"
    }
  }
  lassign [dict get $reference $clock] pin time
  lappend notes "# $clock reaches its registers [format %.4f $time] ns after the edge at the driving cell ahead of its pin (at $pin, nearest their mean)"
  lappend notes "# port delays count from it, taken late (x[dict get $derate late]) for -max and early (x[dict get $derate early]) for -min"
  return [list -clock $clock -reference_pin @$clock]
}

proc derated {args} {
  global derate
  set value [lsearch -inline -regexp $args {^[0-9.]+$}]
  foreach side {early late} {
    if {"-$side" in $args} {
      dict lappend derate $side $value
    }
  }
  emit set_timing_derate {*}$args
}

# a port delay against a register's arrival becomes one against the clock's edge, with
# the arrival added late to -max and early to -min, as the timer takes it
proc port_delay {command args} {
  global derate reference
  set options {}
  set sides {}
  set clock ""
  set positional {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set arg [lindex $args $index]
    if {$arg eq "-reference_pin"} {
      set clock [lindex $args [incr index]]
      if {![string match @* $clock]} {
        stop "$command against the pin $clock, which is no register at a clock's mean arrival"
      }
      set clock [string range $clock 1 end]
    } elseif {$arg eq "-clock"} {
      lappend options $arg [lindex $args [incr index]]
    } elseif {$arg in {-max -min}} {
      lappend sides $arg
    } elseif {[string match -* $arg] && ![string is double -strict $arg]} {
      lappend options $arg
    } else {
      lappend positional $arg
    }
  }
  if {[llength $positional] != 2 || ![string is double -strict [lindex $positional 0]]} {
    stop "$command [join $args]: expected a delay and the ports"
  }
  lassign $positional delay ports
  if {$clock eq ""} {
    emit $command {*}$args
    return
  }
  if {![llength $sides]} {
    set sides {-max -min}
  }
  set time [lindex [dict get $reference $clock] 1]
  set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
  foreach side $sides {
    set factor [lindex [dict get $derate [expr {$side eq "-max" ? "late" : "early"}]] 0]
    emit $command {*}$options $side [format %.4f [expr {$delay + $sign * $time * $factor}]] $ports
  }
}

foreach command $commands {
  $reader alias $command emit $command
}
foreach command $objects {
  $reader alias $command object $command
}
$reader alias set_timing_derate derated
$reader alias set_input_delay port_delay set_input_delay
$reader alias set_output_delay port_delay set_output_delay
$reader alias source sourced
$reader alias at_mean_arrival mean_arrival
$reader eval {proc unknown {command args} {error "$command is no SDC command that the hand-off knows"}}

# statements in order, each with the comments above it
set text [split [read [set channel [open $sdc]]] \n]
close $channel
set output [list "# generated by flow/handoff_sdc.tcl from [file tail $sdc], $label"]
set pending {}
set statement ""
set number 0
foreach line $text {
  incr number
  if {$statement eq "" && [regexp {^\s*(#.*)?$} $line]} {
    lappend pending [string trim $line]
    continue
  }
  append statement $line \n
  if {![info complete $statement]} continue
  set lines {}
  set notes {}
  if {[catch {$reader eval $statement} message]} {
    stop "[file tail $sdc] line $number: $message"
  }
  set statement ""
  lappend pending {*}$notes
  if {![llength $lines]} continue
  lappend output {*}$pending {*}$lines
  set pending {}
}
if {$statement ne ""} {
  stop "[file tail $sdc] ends inside a statement"
}

# the routed block's clocks are propagated, as sign-off times them
lappend output "" "# propagated clocks" "set_propagated_clock \[all_clocks\]"

set result {}
foreach line $output {
  if {$line eq "" && ([lindex $result end] eq "" || ![llength $result])} continue
  lappend result $line
}
set channel [open $out w]
puts $channel [join $result \n]
close $channel
