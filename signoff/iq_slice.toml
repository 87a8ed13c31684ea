include = ["signoff/iq_slice.limits.toml", "signoff/iq_slice_$variant.toml"]
name = "iq_slice-$variant"
design = "designs/iq_slice.json"

[vars]
variant = "virus"
results = "build/flow_slice/orfs/results/asap7/iq_slice/base"

[files]
synth = "build/flow_slice/synth/iq_slice.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/iq_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iq_slice_shift.sdc"]

# Verdicts and fills act in the cycle they arrive, so the top drives them
# straight from its spine register and their hop is held to 600 ps.
[[timing.port]]
name = "ver_*"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "fill_*"
input_ns = [0.0, 0.6]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The outputs' hops are split between the levels by measured slack
# (doc/spec.rst, Slice ports).
[[timing.port]]
name = "bc_out_*"
output_ns = [0.0, 0.67]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "done_out_*"
output_ns = [0.0, 0.82]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "iss_*"
output_ns = [0.0, 0.83]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "occ_*"
output_ns = [0.0, 0.83]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Every other slice port is registered, with 850 ps for the top's hop.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after the first global placement; the RTL ties scan_out low"

# The slice's abstract is kept under views for the top and for integration.
[[rebuilt]]
committed = "views/iq_slice.lef"
built = "$results/iq_slice.lef"
