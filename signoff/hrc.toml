include = "signoff/hrc.limits.toml"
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
reason = "scan flops are swapped in after the floorplan and the twelve chains are stitched after the first global placement"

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
