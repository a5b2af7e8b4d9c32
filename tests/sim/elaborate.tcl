yosys -import

set out $::env(SIM_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# kit cells and macros stay instances
read_liberty -lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}

# processes become flops and multiplexers, with no optimization
read_slang -j 4 --best-effort-hierarchy --top unadilla_me {*}$::env(SIM_RTL)
hierarchy -check -top unadilla_me
yosys proc
opt_clean
bwmuxmap
design -save elaborated

# the partition, flattened into one module of its own name
set core [string trim [tee -q -s result.string select -list-mod {me_core$*}]]
hierarchy -top $core
flatten
opt_clean
yosys rename $core me_core
write_verilog -noattr $out/me_core.v

# the always-on side, for its list of state elements only
design -load elaborated
blackbox $core
hierarchy -top unadilla_me
write_verilog -noattr $out/always_on.v
