include = "signoff/nopal_fde.limits.toml"
design = "design.json"
patience = 8

[vars]
synth_dir = "build/synth"
layout_dir = "build/pnr"
# the power state whose workload gives power and static drop; -D power_mode=func_off
# -D power_workload=test=sbs takes the drop with VDD_IT off
power_mode = "func"
power_workload = "test=workload"

[power]
mode = "$power_mode"
workload = "$power_workload"

# the layout after its ECO round, which closes setup for the fill (PNR_ECO_EDITS in the Makefile)
[files]
synth = "$synth_dir/nopal_fde.v"
def = "$layout_dir/6_1_eco.def"
gds = "$layout_dir/6_1_eco_filled.gds"

[[mode]]
name = "func"
sdc = ["constraints/nopal_fde_func.sdc"]

[[mode]]
name = "func_off"
sdc = ["constraints/nopal_fde_func_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nopal_fde_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[rebuilt]]
committed = "views/nopal_fde.lef"
built = "build/handoff/nopal_fde.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/handoff/*.lib"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

[[allow]]
what = "constant_output"
names = ["hreadyout", "hresp"]
reason = "the slave has no wait states and answers OKAY only"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]"]
reason = "registers are word-aligned, so the byte address is not decoded, and htrans[1] alone tells a transfer from IDLE and BUSY"

[[crossing]]
scheme = "synchroniser"
from = ["pctl_ack"]
reason = "the power controller's acknowledge is asynchronous to clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req", "u_regs.snap_req", "u_regs.u_clk_side.cfg_ack", "u_regs.u_clk_side.event_toggles", "u_regs.u_clk_side.need_refresh", "u_regs.u_clk_side.snap_ack"]
reason = "request and acknowledge toggles of the register handshakes and the event toggles, each through two flops"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "func_off"]
reason = "rst_n is asserted asynchronously and released through the reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_index", "u_regs.cfg_word", "u_regs.cfg_init"]
reason = "the configuration word, its index and the init command are held while the request toggle crosses, and are loaded on its synchronized edge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_clk_side.snap_word"]
reason = "the status snapshot is held while its request toggle crosses to hclk"

[[coverage.exclude]]
module = "nopal_seq"
text = ["default: front <= F_IDLE;"]
reason = "front is only ever assigned one of its eleven named states, and every one has its own case item"

[[coverage.exclude]]
module = "nopal_seq_power"
text = ["default: next_state = OFF;"]
reason = "state is only ever assigned one of its ten named states, and every one has its own case item"

[[coverage.exclude]]
module = "nopal_regs_clk"
text = ["default: ;"]
reason = "cfg_index is sampled only under cfg_load, after the register side has launched one of the nine word indices"

[[coverage.exclude]]
module = "nopal_fft_twiddle"
text = ["default: cosine = 15'd0;"]
reason = "the table index is a 6-bit offset or 64 minus that offset, so it never exceeds 64, the last case item"

[[coverage.exclude]]
module = "nopal_pulse_table"
text = ["default: p0 <= 16'sd0;"]
reason = "the folded bin is at most 128, the last case item, because bins above 128 read 256 minus the bin"
