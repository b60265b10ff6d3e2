include = ["signoff/pae_part.limits.toml", "signoff/pae_part.sources.toml"]
design = "designs/pae_part.json"

[files]
synth = "build/pae_part/1_synth.v"
odb = "build/pae_part/final.odb"
gds = "build/pae_part/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = "tb/pae_tb_sram.sv"

[[mode]]
name = "func"
sdc = ["constraints/pae_part/func.sdc", "constraints/pae_part/ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pae_part/shift.sdc", "constraints/pae_part/ports.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pae_part/mbist.sdc", "constraints/pae_part/ports.sdc"]

# Partition port budget: 8.695 ns less 0.261 ns of uncertainty and 3.4 ns
# from the port to its first or last flop leaves 5.03 ns outside.
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis"
