# ============================================================================
# cfe_part.toml : sign-off configuration of the partition
# ============================================================================
include = "signoff/cfe_part.limits.toml"
design  = "designs/cfe_part.json"

[files]
synth = "build/cfe_part/1_synth.v"
def   = "build/cfe_part/8_final.def"
gds   = "build/cfe_part/8_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/cfe_part_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cfe_part_shift.sdc"]

# Macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/sram/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# Port budgets
# Every partition port is registered inside and again by a top station, so
# 45% of the period is given to the top's side, with 25 ps of hold in hand.
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [-0.025, 0.333]
output_ns = [-0.025, 0.333]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [-0.025, 4.5]
output_ns = [-0.025, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
