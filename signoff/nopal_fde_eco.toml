include = "signoff/nopal_fde_eco.limits.toml"
name = "nopal_fde_eco"
design = "build/eco/symmetric_range/design.json"
patience = 4

[vars]
# the release 1.2 netlist with the decision register's input cones from the patched RTL's synthesis
synth_dir = "build/eco/symmetric_range/netlist"
layout_dir = "build/pnr"
# the power state whose workload gives power and static drop; -D power_mode=func_off
# -D power_workload=test=sbs takes the drop with VDD_IT off
power_mode = "func"
power_workload = "test=workload"

[power]
mode = "$power_mode"
workload = "$power_workload"

[files]
synth = "$synth_dir/nopal_fde.v"
def = "$layout_dir/6_1_eco.def"
gds = "$layout_dir/6_1_eco.gds"

# the release 1.2 layout, rebuilt by make from the frozen sources, is the start of the round
# The layers listed stay as they are, so the change lies in Metal1 to Metal5 and Via1 to Via4 alone.
[frozen]
start = "$layout_dir/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "base_layers"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change on the base layers of release 1.2, so that its top metal masks are reused"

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

# the round adds, removes, resizes and moves no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the sbs run sends every word that release 1.2 sent as 0x8000 as 0x8001
[[goal]]
figure = "bench_floor_words"
min = 4
