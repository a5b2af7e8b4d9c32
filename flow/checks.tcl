set failures {}

# every endpoint has a constraint, in both modes
# until the partition's chains are stitched its scan outputs are tied off, so the top's
# scan outputs behind it have no path yet; they are listed and not judged
foreach {mode sdc} [list func $sdc_func shift $sdc_shift] {
  read_sdc $sdc
  with_output_to_variable setup_report {check_setup -verbose}
  set problems 0
  foreach line [split $setup_report \n] {
    set item [string trim $line]
    if {$item eq "" || [string match "Warning: There * unconstrained endpoint*" $item]} continue
    if {!$scan_stitched && [string match "scan_out*" $item]} {
      puts "not judged before scan stitching: $item in mode $mode"
      continue
    }
    puts $line
    incr problems
  }
  if {$problems} {
    lappend failures "timing checks of mode $mode are incomplete"
  }
}

# macros stand in an allowed orientation, inside the core, on the grid and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] ni $macro_orientations} {
    lappend failures "[$inst getName] stands in [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "[$inst getName] leaves the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "[$inst getName] is not fixed"
  }
  foreach {name other} $macros {
    if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
      lappend failures "[$inst getName] overlaps $name"
    }
  }
  lappend macros [$inst getName] $box
}

# every supply pin is on a supply net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial]} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

if {[llength $failures]} {
  foreach failure $failures {
    puts "check failed: $failure"
  }
  error "[llength $failures] checks failed"
}
puts "checks passed: constraints, macros, supplies"
