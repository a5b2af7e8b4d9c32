# balance of the top's registers to the partition's registers
#
# the tree builder delays the top's registers to the latest clock tree path that the
# partition's view gives (4.21 ns at the slow corner in run 024), while the partition's
# registers arrive on average 2.54 ns after its clock pin. in run 024 the top's
# registers so arrived 0.82 ns after the partition's (flat timing 5.430 against 4.614 ns),
# which cost setup on every path into the partition and hold on every path out of it.
# here the delay buffers that the tree builder put on the trunk of the top's registers,
# and on no path to the partition's clock pin, are taken off one by one from the
# registers' end, until the mean arrival of the top's registers at the slow corner is
# the partition's clock pin arrival plus its registers' mean arrival (its view's .mean
# file) to within half a buffer's delay.

proc balance_arrival {pin} {
  # mid of early and late arrival at the slow corner, in ns, once the arrivals are found
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
  return [sta::time_sta_ui [dict get $times clk slow]]
}

proc balance_target {} {
  set targets {}
  foreach hardened $::hardened_blocks {
    set file [open [file rootname [dict get $hardened lib_slow]].mean]
    set mean [string trim [read $file]]
    close $file
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne [dict get $hardened name]} continue
      set pin [$inst getName]/clk
      set at [balance_arrival $pin]
      puts [format "balance: %s at %.3f ns, its registers' mean %.3f ns later" $pin $at $mean]
      lappend targets [expr {$at + $mean}]
    }
  }
  if {![llength $targets]} {
    error "balance: no hardened block with a clock pin clk"
  }
  return [tcl::mathfunc::max {*}$targets]
}

# the instances that drive the partitions' clock pins, back to the clock port
proc balance_block_path {} {
  set path {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL"} continue
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} break
      set up [$driver getInst]
      lappend path [$up getName]
      set input [$up findITerm A]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  return $path
}

# the trunk's delay buffers in order from the port: a buffer whose output drives one load
proc balance_chain {} {
  set block [ord::get_db_block]
  set keep [balance_block_path]
  set chain {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match delaybuf_*_clk $name] || $name in $keep} continue
    set loads 0
    foreach term [[[$inst findITerm X] getNet] getITerms] {
      if {[$term isInputSignal]} {
        incr loads
      }
    }
    if {$loads != 1} continue
    lappend chain [list [balance_arrival $name/X] $inst]
  }
  return [lmap entry [lsort -real -index 0 $chain] {lindex $entry 1}]
}

# takes a buffer out: its loads move to its input net
proc balance_remove {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach term [$output getITerms] {
    if {[$term getInst] eq $inst} continue
    $term disconnect
    $term connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# the partition's clock gate drives the partition's clock pin, whose view carries the
# pin's whole net inside the partition (0.21 pF). in run 026 the gate, an sg13g2_slgcp_1,
# drove it with a 1.587 ns slew (flat timing). a root buffer after each such gate drives
# the pin, before the balance, which then counts its delay.
proc buffer_gated_block_clocks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $::clock_gate_cell} continue
    lassign [[$driver getInst] getLocation] x y
    insert_buffer -buffer_cell $::clock_root_buffer -net [get_nets [$net getName]] \
      -load_pins [get_pins [$inst getName]/clk] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name clkbuf_gated_[$inst getName] -net_name clknet_gated_[$inst getName]
    incr count
  }
  puts "balance: $count root buffers after the partitions' clock gates"
}

read_constraints_after_tree $sdc_func
buffer_gated_block_clocks
estimate_parasitics -placement
set target [balance_target]
set removed 0
while 1 {
  estimate_parasitics -placement
  set mean [mean_clock_arrival clk slow]
  set chain [balance_chain]
  set excess [expr {$mean - $target}]
  puts [format "balance: top registers' mean %.3f ns, target %.3f ns, %d delay buffers on their trunk" $mean $target [llength $chain]]
  if {![llength $chain]} break
  set last [lindex $chain end]
  set step [expr {[balance_arrival [$last getName]/X] - [balance_arrival [$last getName]/A]}]
  if {$excess < $step / 2} break
  balance_remove $last
  incr removed
}
puts "balance: $removed delay buffers removed"
detailed_placement
