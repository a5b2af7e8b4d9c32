set upf $::env(HANDOFF_UPF)

proc stop {message} {
  puts "handoff upf: $message"
  exit 1
}

if {![file isfile $upf] || [file size $upf] == 0} {
  stop "missing or empty $upf"
}
if {[catch {read_db $::env(HANDOFF_DB)} message]} {
  stop $message
}
set block [ord::get_db_block]

# supplies
# OpenROAD reads the domains, the isolation and its cells, but not the supply commands of
# UPF 2.1, so those are taken here and each is held to the routed design as it is read.
set supply_sets {}
set domains {}
set strategies {}

proc supply_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    error "supply net $name is not a supply net of [$::block getName]"
  }
  return $net
}

proc upf_version {version} {}

proc set_design_top {name} {
  if {$name ne [$::block getName]} {
    error "the UPF is for $name, the design is [$::block getName]"
  }
}

proc create_supply_port {name args} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL" || [$port getSigType] ni {POWER GROUND}} {
    error "supply port $name is not a supply pin of [$::block getName]"
  }
}

proc create_supply_net {name args} {
  supply_net $name
}

proc connect_supply_net {name args} {
  sta::parse_key_args connect_supply_net args keys {-ports} flags {}
  set net [supply_net $name]
  foreach port $keys(-ports) {
    set pin [$::block findBTerm $port]
    if {$pin eq "NULL" || [$pin getNet] ne $net} {
      error "supply port $port is not on net $name"
    }
  }
}

proc create_supply_set {name args} {
  foreach {option function} $args {
    if {$option ne "-function"} {
      error "create_supply_set $name: $option is not read here"
    }
    lassign $function role net
    set type [dict get {power POWER ground GROUND} $role]
    if {[[supply_net $net] getSigType] ne $type} {
      error "supply set $name: $net is not a $role net"
    }
    dict set ::supply_sets $name $role $net
  }
}

proc add_power_state {name args} {
  if {![dict exists $::supply_sets $name]} {
    error "add_power_state: no supply set $name"
  }
}

# domains and isolation, with the options that OpenROAD does not take checked and left out
rename create_power_domain upf_create_power_domain
proc create_power_domain {name args} {
  sta::parse_key_args create_power_domain args keys {-elements -supply} flags {-include_scope}
  lassign $keys(-supply) role set
  if {$role ne "primary" || ![dict exists $::supply_sets $set]} {
    error "power domain $name: no primary supply set in [list $keys(-supply)]"
  }
  set elements {}
  if {[info exists keys(-elements)]} {
    set elements $keys(-elements)
  }
  foreach element $elements {
    if {[$::block findInst $element] eq "NULL"} {
      error "power domain $name: no instance $element"
    }
  }
  dict set ::domains $name [dict create supply $set elements $elements scope [info exists flags(-include_scope)]]
  upf_create_power_domain -elements $elements $name
}

rename set_isolation upf_set_isolation
proc set_isolation {name args} {
  set at [lsearch -exact $args -isolation_supply_set]
  if {$at >= 0} {
    if {![dict exists $::supply_sets [lindex $args $at+1]]} {
      error "isolation $name: no supply set [lindex $args $at+1]"
    }
    set args [lreplace $args $at $at+1]
  }
  set signal [lindex $args [lsearch -exact $args -isolation_signal]+1]
  if {[$::block findNet $signal] eq "NULL" && [$::block findBTerm $signal] eq "NULL" && [$::block findITerm $signal] eq "NULL"} {
    error "isolation $name: its signal $signal is no net, port or pin of [$::block getName]"
  }
  dict set ::strategies $name [dict create domain [lindex $args [lsearch -exact $args -domain]+1] \
    applies [lindex $args [lsearch -exact $args -applies_to]+1] cells {}]
  upf_set_isolation $name {*}$args
}

rename use_interface_cell upf_use_interface_cell
proc use_interface_cell {name args} {
  sta::parse_key_args use_interface_cell args keys {-strategy -domain -lib_cells} flags {}
  foreach cell $keys(-lib_cells) {
    if {[[ord::get_db] findMaster $cell] eq "NULL"} {
      error "interface cell $name: no cell $cell in the design's libraries"
    }
  }
  foreach strategy $keys(-strategy) {
    dict set ::strategies $strategy cells $keys(-lib_cells)
  }
  upf_use_interface_cell $name -strategy $keys(-strategy) -domain $keys(-domain) -lib_cells $keys(-lib_cells)
}

if {[catch {read_upf -file $upf} message]} {
  stop $message
}

# what OpenROAD holds
set held [lmap domain [$block getPowerDomains] {$domain getName}]
foreach name [dict keys $domains] {
  if {$name ni $held} {
    stop "OpenROAD holds no power domain $name after read_upf"
  }
}
set held [lmap isolation [$block getIsolations] {$isolation getName}]
foreach name [dict keys $strategies] {
  if {$name ni $held} {
    stop "OpenROAD holds no isolation $name after read_upf"
  }
}

# each domain's cells on its supplies
set assigned {}
dict for {name domain} $domains {
  foreach element [dict get $domain elements] {
    dict set assigned $element $name
  }
}
set misplaced {}
dict for {name domain} $domains {
  set nets [dict get $supply_sets [dict get $domain supply]]
  if {[dict get $domain scope]} {
    set members [lmap inst [$block getInsts] {expr {[dict exists $assigned [$inst getName]] ? [continue] : $inst}}]
  } else {
    set members [lmap element [dict get $domain elements] {$block findInst $element}]
  }
  set checked 0
  foreach inst $members {
    foreach pin [$inst getITerms] {
      set type [[$pin getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      incr checked
      set want [dict get $nets [dict get {POWER power GROUND ground} $type]]
      set net [$pin getNet]
      if {$net eq "NULL" || [$net getName] ne $want} {
        lappend misplaced "[$inst getName]/[[$pin getMTerm] getName] of $name is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $want"
      }
    }
  }
  if {!$checked} {
    lappend misplaced "power domain $name has no supply pin"
  }
  puts "handoff upf: $name: [llength $members] instances, $checked supply pins on [join [dict values $nets] { and }]"
}
if {[llength $misplaced]} {
  puts [join [lrange $misplaced 0 19] \n]
  stop "[llength $misplaced] supply pins are not on their domain's supplies"
}

# each isolated output of a domain drives one of its strategy's cells
dict for {name strategy} $strategies {
  set cells [dict get $strategy cells]
  if {![llength $cells] || [dict get $strategy applies] ne "outputs"} {
    stop "isolation $name: the check reads outputs clamped by named cells, not [dict get $strategy applies] with [list $cells]"
  }
  set open {}
  set outputs 0
  foreach element [dict get $domains [dict get $strategy domain] elements] {
    foreach pin [[$block findInst $element] getITerms] {
      if {[$pin getIoType] ne "OUTPUT" || [[$pin getMTerm] getSigType] in {POWER GROUND}} continue
      incr outputs
      set net [$pin getNet]
      set clamped 0
      if {$net ne "NULL"} {
        foreach load [$net getITerms] {
          if {[[[$load getInst] getMaster] getName] in $cells && [$load getIoType] eq "INPUT"} {
            set clamped 1
          }
        }
      }
      if {!$clamped} {
        lappend open "$element/[[$pin getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    stop "isolation $name: [llength $open] of $outputs outputs drive no [join $cells { or }]: [lrange $open 0 9]"
  }
  puts "handoff upf: $name: all $outputs outputs of [dict get $strategy domain] drive [join $cells { or }]"
}
puts "handoff upf: $upf resolves against [$block getName]"
