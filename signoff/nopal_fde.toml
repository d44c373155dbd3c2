include = "signoff/nopal_fde.limits.toml"
design = "design.json"
patience = 4

[vars]
synth_dir = "build/synth"
layout_dir = "build/pnr"

[files]
synth = "$synth_dir/nopal_fde.v"
def = "$layout_dir/6_final.def"
gds = "$layout_dir/6_final.gds"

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
