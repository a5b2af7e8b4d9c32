include = ["signoff/unadilla_me.limits.toml", "signoff/unadilla_me.power.toml"]
design = "design.json"

# the partition's views; early checks take those of its placement
[vars]
core_views = "build/flow/me_core"

[files]
synth = "build/flow/unadilla_me/1_synth.v"
odb = "build/flow/unadilla_me/6_final.odb"
gds = "build/flow/unadilla_me/6_final.gds"

[power]
workload = "test=workload"
# activity of the steady state only, from block 0 of the first frame to block 0 of the last
from_ns = "steady_begin_ns"
to_ns = "steady_end_ns"
corner = "typ_1p20V_25C"

[[mode]]
name = "func"
sdc = ["constraints/unadilla_me.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/unadilla_me.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "me_core"
lef = "$core_views/me_core.lef"
gds = "build/flow/me_core/6_final.gds"
lib = { slow = "$core_views/me_core_slow.lib", fast = "$core_views/me_core_fast.lib", typical = "$core_views/me_core_typ.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["vdd_me_good"]
reason = "the load switch's power-good pin is asynchronous to clk"

[[crossing]]
scheme = "synchroniser"
from = ["power_request", "u_config_cdc.bist_hold", "u_config_cdc.bist_seen", "u_config_cdc.toggle", "u_event_cdc.acknowledge", "u_event_cdc.request", "u_status_cdc.held"]
modes = ["func"]
reason = "level and toggle handshakes between pclk and clk, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_pclk_reset.released", "u_pclk_reset.u_sync.stage1"]
modes = ["func"]
reason = "presetn is asserted asynchronously and released through the pclk reset synchroniser"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset.released", "u_clk_reset.u_sync.stage1"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the clk reset synchroniser"

[[crossing]]
scheme = "qualified"
from = ["blocks_wide", "blocks_high", "threshold", "flash_cost", "flash_luma"]
to = ["cfg_blocks_wide", "cfg_blocks_high", "cfg_threshold", "cfg_flash_cost", "cfg_flash_luma"]
modes = ["func"]
reason = "the configuration is copied into clk only on the synchronised toggle, while the pclk registers hold still"

[[crossing]]
scheme = "static"
from = ["u_core.mv_data[29]"]
to = ["mv_data", "u_out.skid_data"]
modes = ["func"]
reason = "bit 29 of the partition's vector word is tied low; only the edge stage sets it"

# register map (Interface, Registers): no field above bit 15 is writable, and these read
# bits are zero in every register, the identification word included
[[allow]]
what = "constant_output"
names = ["prdata[17]", "prdata[20]", "prdata[21]", "prdata[23]", "prdata[25]", "prdata[27]", "prdata[29]", "prdata[31]"]
reason = "read data bits that are zero in every register"

[[allow]]
what = "unread_input"
names = ["pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "no register has a writable field above bit 15"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains on clk and pclk are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"
