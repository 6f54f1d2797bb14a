include = ["signoff/hrc.limits.toml", "signoff/hrc_power.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/hrc.v"
def = "build/flow/final/hrc.def"
gds = "build/flow/final/hrc.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/hrc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hrc_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the twelve chains are stitched after the first global placement; the spare flops, placed after detailed placement, stay outside the chains"

# Structure

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "the lockup latch between the pclk flops and the clk flops of scan chain 0"

[[allow]]
what = "unread_input"
names = ["pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]"]
reason = "bits of the APB write data that no register field holds"

# Clock-domain crossings

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.u_pclk_half.request_line_q", "u_apb_bridge.u_core_half.acknowledge_q"]
reason = "the four-phase request and acknowledge of the APB bridge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.u_pclk_half.held_address", "u_apb_bridge.u_pclk_half.held_write", "u_apb_bridge.u_pclk_half.held_write_data"]
reason = "address, direction and write data are held in pclk registers for the whole handshake and used by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.u_core_half.answer_read_data_q", "u_apb_bridge.u_core_half.answer_error_q"]
reason = "the core's answer is held until the synchronized acknowledge lets the pclk side take it"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is released through two-flop synchronizers on clk, and on pclk for the bridge's view of the core"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "the APB reset is released through a two-flop synchronizer on pclk"

# Port budgets beyond the specification's, for ports that it leaves open

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.244]
output_ns = [0.0, 1.244]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn", "scan_en", "scan_mode"]
modes = ["func"]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["scan_in*", "scan_out*", "rst_n", "presetn"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "out_ready"
modes = ["shift"]
input_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["out_valid", "out_chan*", "out_i*", "out_q*"]
modes = ["shift"]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["clk", "pclk", "scan_en", "scan_mode"]
modes = ["shift"]
driver = "sg13g2_buf_4"

# Decks
# The extra rules of the kit's deck run on one core for over an hour on this die, as the
# release bar leaves them out above 10,000 cells.
[decks]
extra_rules = false

# Hand-off views, committed in handoff/ and rebuilt by make handoff-views

[[rebuilt]]
committed = "handoff/hrc.lef"
built = "build/flow/handoff/hrc.lef"

[[rebuilt]]
committed = "handoff/hrc_slow.lib"
built = "build/flow/handoff/hrc_slow.lib"

[[rebuilt]]
committed = "handoff/hrc_fast.lib"
built = "build/flow/handoff/hrc_fast.lib"

[[rebuilt]]
committed = "handoff/hrc_func_slow.sdc"
built = "build/flow/handoff/hrc_func_slow.sdc"

[[rebuilt]]
committed = "handoff/hrc_func_fast.sdc"
built = "build/flow/handoff/hrc_func_fast.sdc"

[[rebuilt]]
committed = "handoff/hrc_shift_slow.sdc"
built = "build/flow/handoff/hrc_shift_slow.sdc"

[[rebuilt]]
committed = "handoff/hrc_shift_fast.sdc"
built = "build/flow/handoff/hrc_shift_fast.sdc"
