include = "signoff/iq_top.limits.toml"
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/iq_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iq_top_shift.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chain segments are stitched after the first global placement; the slices' scan_out are low in the RTL"

[[macro]]
name = "iq_slice"
