include = ["signoff/iq_top.limits.toml", "signoff/iq_top_$variant.toml", "signoff/iq_top_bumps.toml", "signoff/iq_top_scan_mode_$budget.toml"]
name = "iq_top-$variant"
design = "design.json"

[vars]
variant = "virus"
# scan_mode's functional window is read against the ideal clock before
# the clock tree (early) and against the mean clock arrival after it (layout).
budget = "layout"
stage = "6_final"
results = "build/flow_top/results/asap7/iq_top/base"
slice = "build/flow_slice/orfs/results/asap7/iq_slice/base"

[files]
synth = "build/flow_top/synth/iq_top.v"
def = "$results/$stage.def"
gds = "$results/6_final.gds"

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

# Scan data and scan_en carry nothing in functional mode and get half the
# core period.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_phase"
modes = ["func"]
output_ns = [0.0, 0.625]

# In shift mode every register of the top shifts on phase 0, and the
# functional ports keep their budgets against it. Scan data get half the
# shift period. scan_en is sampled at every core edge and gets half the core
# period, and scan_mode, held at 1, keeps the same budget.
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_phase"
modes = ["shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_mode"
modes = ["shift"]
input_ns = [0.0, 0.625]

# The raw fabric clock reaches one register in shift mode, the release
# register of the fabric clock mux, and keeps its functional figures there.
[[timing.clock]]
name = "clk_fabric"
modes = ["shift"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.040]

[[timing.port]]
name = "disp_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "iss_*"
modes = ["shift"]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "ld_*"
modes = ["shift"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

# The phase registers sit at the root of clk_core, ahead of the clock muxes,
# and in functional mode take scan_mode, which is timed against clk_core at
# the pin. They are clocked apart from the mean of the port registers on
# purpose.
[[timing.offset]]
name = ["u_test.shift_phase*", "u_test.scan_enable*"]
reason = "the phase and scan enable registers are clocked at the root of clk_core, ahead of the clock muxes, and take scan_mode, whose budget counts from clk_core at the pin"

[[macro]]
name = "iq_slice"
lef = "$slice/iq_slice.lef"
gds = "$slice/iq_slice.gds"
lib = { slow = "$slice/iq_slice_slow.lib", typical = "$slice/iq_slice_typ.lib", fast = "$slice/iq_slice_fast.lib" }
report = "build/signoff/iq_slice-$variant/report.json"

# The top's chain segments sit between scan_in and the first slice, so in the
# layout u_slice0's scan inputs come from the segments' last flops. With
# scan_en low the slice ignores them, so the comparison holds them at 0. The
# scan flops' SE pins take the scan enable register, which is 0 in functional
# mode, so the comparison holds them at 0 too.
[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_slice0/scan_in*" = 0, "SDFH*/SE" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's scan flops are swapped in and their chain segments stitched in front of u_slice0 during the layout, and the slices' own chains are stitched in the slice's layout"

# CROSSINGS
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["rst_core_n", "rst_fabric_n"]
to = ["u_test.u_sync_core_reset.first_stage", "u_test.u_sync_fabric_reset.first_stage"]
reason = "in shift mode the second stage of each reset synchronizer is a scan flop whose scan enable is 1 at every shift edge, so it shifts its chain and never takes the first stage, which a reset reaches only in functional mode"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_test.u_sync_core_reset.first_stage"]
reason = "the core reset is asynchronous at the pin and leaves reset through a two-stage synchronizer on the core clock"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_fabric_n"]
to = ["u_test.u_sync_fabric_reset.first_stage"]
reason = "the fabric reset is asynchronous at the pin and leaves reset through a two-stage synchronizer on the fabric clock"

[[crossing]]
scheme = "reset"
from = ["u_test.u_sync_fabric_reset.second_stage"]
reason = "the synchronized fabric reset is brought into the core domain through its own two-stage synchronizer, which clears the core side of the AHB handshake"

[[crossing]]
scheme = "synchroniser"
from = ["u_test.core_status"]
reason = "the core reset status, held for three core cycles after reset and then until the fabric side is seen to have taken it, reaches the fabric side through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_test.u_sync_core_status.second_stage"]
reason = "the fabric side's view of the core reset returns to the core side through a two-stage synchronizer, and the core side of the register crossing stays cleared until it has seen that view end"

[[crossing]]
scheme = "static"
from = ["scan_mode"]
to = ["u_test.u_clock_mux_fabric.u_release"]
reason = "scan_mode changes only between modes, and never within 400 ps of a rising edge of clk_fabric. It clears the fabric clock mux's release register at once, and with scan_mode low the register is set while clk_fabric is low, so the register settles while the fabric gate's clock input is low"

[[crossing]]
scheme = "static"
from = ["scan_mode", "u_test.shift_phase[0]"]
to = ["u_test.u_clock_mux_fabric.u_mux"]
reason = "the fabric clock mux adds phase 0 to the gated fabric clock. In functional mode scan_mode is 0 and the phase rests at 0; both change only at a mode change or in shift mode, while the release register holds the fabric gate closed"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.request"]
reason = "request of the four-phase AHB handshake, a level held until the core side acknowledges"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge"]
reason = "acknowledge of the four-phase AHB handshake, a level held until the fabric side drops its request"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.request_write", "u_ahb.request_index", "u_ahb.request_wdata"]
reason = "the fabric side holds the access steady while request is high, and the core side takes it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.acknowledge_rdata"]
reason = "the core side holds the read data steady while acknowledge is high, and the fabric side takes it only on the synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "latch"
names = ["g_chain*u_lockup_phase*"]
reason = "lockup latches between the shift phases of the scan chains, transparent while the launching phase is low"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer starts on NONSEQ or SEQ, which share bit 1 of the transfer type, so bit 0 is never needed"
