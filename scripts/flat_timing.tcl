source flow/kit.tcl
sta::set_thread_count $::env(FLAT_THREADS)

# the standard-cell views that sign-off reads at each level: the platform's Liberty, whose
# revision (0.1.3) times the routed partition as sign-off does; the kit's library folder
# holds 0.1.4, which read run 026's partition 0.18 ns slower at the slow corner
foreach key $corners {
  set cell_lib($key) $platform/lib/sg13g2_stdcell_$cell_corner($key).lib
}

set mode $::env(FLAT_MODE)
set corner_name $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set top_netlist $::env(FLAT_TOP_NETLIST)
set core_netlist $::env(FLAT_CORE_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set core_spef $::env(FLAT_CORE_SPEF)
set sdc $::env(FLAT_SDC)
set clk_period [expr {[info exists ::env(FLAT_CLK_PERIOD)] ? $::env(FLAT_CLK_PERIOD) : ""}]
file mkdir $out

proc stop {message} {
  puts "flat_timing: $message"
  exit 1
}

# corner
set corner ""
foreach key $corners {
  if {$cell_corner($key) eq $corner_name} {
    set corner $key
  }
}
if {$corner eq ""} {
  stop "$corner_name is none of the kit's corners"
}

# inputs
set arrival_helpers /opt/signoff/sdc.tcl
foreach file [list $top_netlist $core_netlist $top_spef $core_spef $sdc $arrival_helpers $cell_lib($corner) {*}$sram_libs($corner)] {
  if {![file isfile $file] || ![file readable $file]} {
    stop "missing input $file"
  }
}

# both levels, the partition as a module
read_liberty $cell_lib($corner)
foreach lib $sram_libs($corner) {
  read_liberty $lib
}
read_verilog $core_netlist
read_verilog $top_netlist
link_design unadilla_me
set core [get_cells -quiet u_core]
if {[llength $core] != 1 || ![get_property $core is_hierarchical] || [get_property $core ref_name] ne "me_core"} {
  stop "u_core is not linked as the me_core module"
}

# parasitics
# the partition's nets that reach its ports are joined to the top's networks of the same
# nets, so the top's file must be read first. a warning means that a file does not
# match its netlist.
proc read_parasitics {spef args} {
  global out
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args $spef} result]
  set messages [sta::redirect_string_end]
  set log [open $out/parasitics.log a]
  puts $log "read_spef $args $spef: $result\n$messages"
  close $log
  if {$failed || $result ne "1" || [string trim $messages] ne ""} {
    stop "$spef is not read cleanly: [lindex [split [string trim "$messages\n$result"] \n] 0]"
  }
}
file delete $out/parasitics.log
read_parasitics $top_spef
read_parasitics $core_spef -path u_core

# every loaded net annotated
proc load_count {pin} {
  set count 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      incr count
    }
  }
  $pins finish
  return $count
}

sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
set report [open $out/annotation.rpt w]
puts -nonewline $report $text
close $report
set unannotated {}
set unloaded 0
set kind ""
foreach line [split [string trim $text] \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
    set kind [expr {$partial eq "" ? "whole" : "partial"}]
    set expected($kind) $count
    set listed($kind) 0
  } elseif {$kind ne "" && [regexp {^ (\S+)$} $line -> name]} {
    incr listed($kind)
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      set port [get_ports -quiet $name]
      if {[llength $port] != 1} {
        stop "the annotation report names $name, which the design does not hold"
      }
      set pin [sta::get_port_pin $port]
    }
    if {$kind eq "whole" && [load_count $pin] == 0} {
      incr unloaded
    } else {
      lappend unannotated $name
    }
  } elseif {$kind eq "partial" && $listed(partial) > 0 && [regexp {^  (\S+)$} $line -> name]} {
    # the loads that a partially annotated driver's parasitics do not reach
    if {![llength [get_pins -quiet $name]]} {
      stop "the annotation report names $name, which the design does not hold"
    }
  } else {
    stop "unexpected line in the annotation report: $line"
  }
}
foreach kind {whole partial} {
  if {![info exists expected($kind)] || $expected($kind) != $listed($kind)} {
    stop "the annotation report does not list its $kind unannotated drivers"
  }
}

# constraints
# the port budgets of the SDC count from the built tree. a shorter clk period may be
# given to see the check fail.
set ::clock_tree_built 1
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_operating_conditions -analysis_type on_chip_variation
read_sdc $sdc
if {$clk_period ne ""} {
  create_clock -name clk -period $clk_period [get_ports clk]
}
set_propagated_clock [all_clocks]

# paths
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/hold.rpt
foreach side {max min} {
  set wns($side) [worst_slack -$side]
  set tns($side) [total_negative_slack -$side]
  set violations($side) [sta::endpoint_violation_count $side]
}

sta::redirect_string_begin
check_setup -verbose
set text [sta::redirect_string_end]
set report [open $out/check_setup.rpt w]
puts -nonewline $report $text
close $report
set unconstrained 0
set other_findings 0
foreach line [split [string trim $text] \n] {
  if {$line eq ""} {
    continue
  } elseif {[regexp {^Warning: There (?:is|are) (\d+) (.+)\.$} $line -> count what]} {
    if {[string match "unconstrained endpoint*" $what]} {
      incr unconstrained $count
    } else {
      incr other_findings $count
    }
  } elseif {![regexp {^  \S} $line]} {
    stop "unexpected line in the check_setup report: $line"
  }
}

# clock arrival
# a register's arrival is midway between its early and late arrival, as in the port
# budgets, and the SRAM clock pins are left out as at sign-off. the hand-off SDC does not
# load the helpers that measure it.
if {[info commands ::clock_arrival::latencies] eq ""} {
  source $arrival_helpers
}
proc ns {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# count, least, greatest, mean and spread of arrivals, in ns
proc spread {values} {
  if {![llength $values]} {
    return {0 - - - -}
  }
  set least [tcl::mathfunc::min {*}$values]
  set greatest [tcl::mathfunc::max {*}$values]
  return [list [llength $values] [ns $least] [ns $greatest] [ns [mean $values]] [ns [expr {$greatest - $least}]]]
}

proc lookup {dictionary key} {
  if {[dict exists $dictionary {*}$key]} {
    return [dict get $dictionary {*}$key]
  }
  return {}
}

proc level {pin} {
  return [expr {[string match u_core/* [get_full_name $pin]] ? "core" : "top"}]
}

set arrival {}
set register {}
set clocked {}
set members {}
dict for {clock pins} [::clock_arrival::latencies $srams] {
  dict for {pin corners} $pins {
    set name [get_full_name $pin]
    dict set arrival $name [lindex $corners 1]
    dict set register [get_full_name [$pin instance]] $name
    dict set clocked $name $clock
    dict lappend members $clock,[level $pin] [lindex $corners 1]
  }
}
if {![dict size $arrival]} {
  stop "no clock reaches a register"
}

# the partition's ports
# a hierarchical pin has no timing node, so the arrival at a clock port is bracketed by
# the arrival at the top cell that drives it and at the first cells inside. each data
# port pairs the registers of one level that launch into it with those of the other
# level that capture from it.
set entry {}
set boundary {}
set report [open $out/boundary.rpt w]
puts $report [format "%-9s %-28s %8s %8s %10s %10s" direction port launch capture launch_ns capture_ns]
foreach port [get_pins u_core/*] {
  set net [get_nets -quiet -of_objects $port]
  if {![llength $net]} {
    continue
  }
  set drivers [sta::net_driver_pins $net]

  if {[llength $drivers] == 1 && [sta::is_clock [lindex $drivers 0]]} {
    set driver [lindex $drivers 0]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$driver vertices] 0] rise 1] {
      dict set entry $clock low [lindex $corners 1]
    }
    foreach load [sta::net_load_pins $net] {
      if {[level $load] ne "core"} {
        continue
      }
      dict for {clock corners} [::clock_arrival::at_vertex [lindex [$load vertices] 0] rise 1] {
        set time [lindex $corners 1]
        if {![dict exists $entry $clock high] || $time < [dict get $entry $clock high]} {
          dict set entry $clock high $time
        }
      }
    }
    continue
  }

  set inward [expr {[get_property $port direction] eq "input"}]
  set direction [expr {$inward ? "in" : "out"}]
  set launch {}
  foreach pin [get_fanin -to $port -startpoints_only -flat] {
    set name [get_full_name $pin]
    if {[dict exists $arrival $name] && [level $pin] eq ($inward ? "top" : "core")} {
      lappend launch $name
    }
  }
  set capture {}
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    set instance [get_full_name [$pin instance]]
    if {[dict exists $register $instance] && [level $pin] eq ($inward ? "core" : "top")} {
      lappend capture [dict get $register $instance]
    }
  }
  if {![llength $launch] || ![llength $capture]} {
    continue
  }
  set launch [lsort -unique $launch]
  set capture [lsort -unique $capture]
  foreach name $launch {
    dict set boundary [dict get $clocked $name],$direction,launch $name 1
  }
  foreach name $capture {
    dict set boundary [dict get $clocked $name],$direction,capture $name 1
  }
  puts $report [format "%-9s %-28s %8d %8d %10s %10s" $direction [get_full_name $port] [llength $launch] [llength $capture] \
    [ns [mean [lmap name $launch {dict get $arrival $name}]]] [ns [mean [lmap name $capture {dict get $arrival $name}]]]]
}
close $report

# figures
set failures {}
if {$wns(max) < 0} {
  lappend failures "setup slack [format %.3f $wns(max)] ns"
}
if {$wns(min) < 0} {
  lappend failures "hold slack [format %.3f $wns(min)] ns"
}
if {$unconstrained} {
  lappend failures "$unconstrained unconstrained endpoints"
}
if {$other_findings} {
  lappend failures "$other_findings other check_setup findings"
}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] loaded nets without parasitics"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set period [sta::time_sta_ui [[sta::find_clock clk] period]]

set table [open $out/timing.tsv w]
puts $table [join {mode corner clk_period setup_wns setup_tns setup_violations hold_wns hold_tns hold_violations unconstrained other_setup unannotated unloaded verdict} \t]
puts $table [join [list $mode $corner_name [format %.3f $period] \
  [format %.3f $wns(max)] [format %.3f $tns(max)] $violations(max) \
  [format %.3f $wns(min)] [format %.3f $tns(min)] $violations(min) \
  $unconstrained $other_findings [llength $unannotated] $unloaded $verdict] \t]
close $table

set table [open $out/clocks.tsv w]
puts $table [join {mode corner clock top_regs top_min top_max top_mean top_skew core_regs core_min core_max core_mean core_skew pin_low pin_high insertion_low insertion_high} \t]
foreach clock [lsort -unique [lmap key [dict keys $members] {lindex [split $key ,] 0}]] {
  set row [list $mode $corner_name $clock]
  foreach side {top core} {
    lappend row {*}[spread [lookup $members $clock,$side]]
  }
  set core_values [lookup $members $clock,core]
  set low [lookup $entry [list $clock low]]
  set high [lookup $entry [list $clock high]]
  if {$low ne "" && $high ne "" && [llength $core_values]} {
    lappend row [ns $low] [ns $high] [ns [expr {[mean $core_values] - $high}]] [ns [expr {[mean $core_values] - $low}]]
  } else {
    lappend row - - - -
  }
  puts $table [join $row \t]
}
close $table

set table [open $out/boundary.tsv w]
puts $table [join {mode corner clock direction launch_regs launch_min launch_max launch_mean capture_regs capture_min capture_max capture_mean capture_minus_launch} \t]
foreach clock [lsort -unique [lmap key [dict keys $boundary] {lindex [split $key ,] 0}]] {
  foreach direction {in out} label {"into u_core" "out of u_core"} {
    set row [list $mode $corner_name $clock $label]
    set launch [lmap name [dict keys [lookup $boundary $clock,$direction,launch]] {dict get $arrival $name}]
    set capture [lmap name [dict keys [lookup $boundary $clock,$direction,capture]] {dict get $arrival $name}]
    lappend row {*}[lrange [spread $launch] 0 3] {*}[lrange [spread $capture] 0 3]
    if {[llength $launch] && [llength $capture]} {
      lappend row [ns [expr {[mean $capture] - [mean $launch]}]]
    } else {
      lappend row -
    }
    puts $table [join $row \t]
  }
}
close $table

if {[llength $failures]} {
  puts "flat_timing: FAIL, [join $failures {, }]"
} else {
  puts "flat_timing: PASS"
}
exit [expr {[llength $failures] > 0}]
