include = ["signoff/me_core.limits.toml", "signoff/me_core.power.toml"]
design = "designs/me_core.json"

[files]
synth = "build/flow/me_core/1_synth.v"
odb = "build/flow/me_core/6_final.odb"
gds = "build/flow/me_core/6_final.gds"

[power]
workload = "test=workload"
# activity of the steady state only, from block 0 of the first frame to block 0 of the last
from_ns = "steady_begin_ns"
to_ns = "steady_end_ns"
corner = "typ_1p20V_25C"

[[mode]]
name = "func"
sdc = ["constraints/me_core.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/me_core.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# boundary budgets: every port meets a register of the top one flop stage away,
# so each side of the boundary takes half the period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.166]
output_ns = [0.0, 4.166]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# bit 29 of a vector word (no-motion) is set only by the always-on edge stage, for the
# vectors sent while the partition is off (Interface, Vector word)
[[allow]]
what = "constant_output"
names = ["mv_data[29]"]
reason = "the no-motion bit is set only by the top's edge stage; the partition's own vectors leave it low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the eight chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"
