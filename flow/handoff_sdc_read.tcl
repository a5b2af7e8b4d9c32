source flow/kit.tcl
sta::set_thread_count 2

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)

proc stop {message} {
  puts "handoff sdc: $message"
  exit 1
}

# the level's netlist on the corner's views
set views [list $cell_lib($corner) {*}$sram_libs($corner) {*}$::env(HANDOFF_VIEWS)]
foreach file [concat $views [list $::env(HANDOFF_NETLIST) $sdc]] {
  if {![file isfile $file] || [file size $file] == 0} {
    stop "missing or empty $file"
  }
}
foreach file $views {
  read_liberty $file
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level

# the SDC read by the timer alone, without a word from it
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} result]
set messages [string trim [sta::redirect_string_end]]
if {$failed || $messages ne ""} {
  stop "[file tail $sdc] is not read cleanly: [lindex [split [string trim "$messages\n$result"] \n] 0]"
}

# every endpoint constrained
sta::redirect_string_begin
check_setup -verbose
set findings [string trim [sta::redirect_string_end]]
if {$findings ne ""} {
  stop "[file tail $sdc]: [lindex [split $findings \n] 0]"
}
puts "handoff sdc: [file tail $sdc] read cleanly on $level, no check_setup finding"
