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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains on clk and pclk are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"
