yosys -import

set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source flow/kit.tcl
source flow/$level.tcl

# libraries
read_liberty -lib $cell_lib(slow)
foreach lib $sram_libs(slow) {
  read_liberty -lib $lib
}

# design: units are found by module name in the RTL folders, in their order
set library_args {}
set top_file {}
foreach dir $::env(FLOW_RTL_DIRS) {
  lappend library_args -y $dir
  if {$top_file eq {} && [file exists $dir/$level.sv]} {
    set top_file $dir/$level.sv
  }
}
read_slang -j 4 --top $level --best-effort-hierarchy {*}$library_args $top_file
hierarchy -check -top $level

# the partition is hardened on its own and only its ports are seen here
foreach module $black_boxes {
  foreach name [tee -q -s result.string select -list-mod "$module\$*"] {
    blackbox $name
    yosys rename $name $module
    chtype -map $name $module
  }
}
hierarchy -check -top $level

# the units keep their hierarchy, and the modules inside them are flattened into them
foreach name [tee -q -s result.string select -list-mod *] {
  regsub {\$.*} $name {} base
  if {$base in $kept_modules} {
    setattr -mod -set keep_hierarchy 1 $name
  }
}
synth -top $level -run :fine
flatten
opt -purge

# instance modules carry their path after a dollar sign
foreach name [tee -q -s result.string select -list-mod *] {
  regsub {\$.*} $name {} base
  if {$base ne $name && [llength [tee -q -s result.string select -list-mod "$base\$*"]] == 1} {
    yosys rename $name $base
    chtype -map $name $base
  }
}

synth -top $level -run fine:
opt -purge

# register enables become clock gates; the flow drives their SCE pins from scan_en
clockgate -pos $clock_gate_cell GATE:CLK:GCLK -tie_lo SCE -min_net_size $clock_gate_min_registers

# mapping
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $cell_lib(slow) {*}$dont_use_args
opt

# abc maps for delay here, which met timing on this kit where the default script did not
set abc_script $out/abc.script
set file [open $abc_script w]
puts $file "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $file
set abc_constraints $out/abc.constr
set file [open $abc_constraints w]
puts $file "set_driving_cell $port_driver\nset_load $port_load"
close $file
setundef -zero
abc -script $abc_script -liberty $cell_lib(slow) {*}$dont_use_args -constr $abc_constraints -D [expr {round($clock_period * 1000)}]

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

# reports and netlist
set liberty_args [list -liberty $cell_lib(slow)]
foreach lib $sram_libs(slow) {
  lappend liberty_args -liberty $lib
}
tee -o $out/1_synth.check.rpt check -assert -mapped
tee -o $out/1_synth.stat.rpt stat {*}$liberty_args
tee -q -o $out/1_synth.stat.json stat -json {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
