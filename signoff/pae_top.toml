include = ["signoff/pae_top.limits.toml", "signoff/pae_top.crossings.toml"]
design = "designs/pae_top.json"

[files]
synth = "build/pae_top/1_synth.v"
odb = "build/pae_top/final.odb"
gds = "build/pae_top/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = "tb/pae_tb_sram.sv"

[[macro]]
name = "pae_part"
lef = "build/pae_part/pae_part.lef"
gds = "build/pae_part/final.gds"
lib = { slow = "build/pae_part/pae_part_slow.lib", typical = "build/pae_part/pae_part_typ.lib", fast = "build/pae_part/pae_part_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/pae_top/func.sdc", "constraints/pae_top/ports.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pae_top/shift.sdc", "constraints/pae_top/ports.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pae_top/mbist.sdc", "constraints/pae_top/ports.sdc"]

# Ports that the specification gives no budget of their own: the resets, the
# clocks' drivers, and every port in the mode where it does not operate.
# They take the tightest budget of the sample ports.
[[timing.port]]
name = "*"
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after synthesis"

# The kit's extra DRC rules run on one core and take over an hour at this
# size, so the top leaves them out, as a release does above 10,000 cells.
[decks]
extra_rules = false
