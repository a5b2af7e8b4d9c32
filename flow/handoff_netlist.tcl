set level $::env(HANDOFF_LEVEL)
set out $::env(HANDOFF_OUT)
set partition [expr {[info exists ::env(HANDOFF_PARTITION)] ? $::env(HANDOFF_PARTITION) : ""}]

proc stop {message} {
  puts "handoff netlist: $message"
  exit 1
}

if {[catch {read_db $::env(HANDOFF_DB)} message]} {
  stop $message
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  stop "the database is of [$block getName], not $level"
}

# cells without signal pins (fill) are left out, as sign-off's netlists leave them
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap term [$master getMTerms] {expr {[$term getSigType] in {POWER GROUND} ? [continue] : 1}}]
    if {![llength $signals]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/$level.pg.v

# the partition as one instance of its module, with its supplies in the powered netlist
if {$partition ne ""} {
  set instances [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $partition ? $inst : [continue]}}]
  if {[llength $instances] != 1} {
    stop "$level holds [llength $instances] instances of $partition"
  }
  set name [[lindex $instances 0] getName]
  set supplies [lmap term [[[lindex $instances 0] getMaster] getMTerms] {expr {[$term getSigType] in {POWER GROUND} ? [$term getName] : [continue]}}]
  foreach file [list $out/$level.v $out/$level.pg.v] {
    set channel [open $file]
    set text [read $channel]
    close $channel
    if {[regexp -all -line "^\\s*$partition\\s+\\\\?[string map {/ \\/ . \\.} $name]\\s+\\(" $text] != 1} {
      stop "$file does not instantiate $partition as $name once"
    }
    if {[regexp "\nmodule $partition\\s" $text]} {
      stop "$file defines $partition, which must stay a module of its own"
    }
  }
  foreach supply $supplies {
    if {![regexp "\\.$supply\\(" $text]} {
      stop "$out/$level.pg.v does not connect $name's supply $supply"
    }
  }
  puts "handoff netlist: $level instantiates $partition as $name, supplies [join $supplies { }] connected in $level.pg.v"
}
puts "handoff netlist: $level.v and $level.pg.v written without the [llength $physical] masters that have no signal pin"
