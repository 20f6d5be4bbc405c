# ============================================================================
# cfe_part_eco1.toml : sign-off of the partition after ECO 1 (Release 1.1)
# ============================================================================
# The same locked limits as the base level. The design is the patched RTL
# and bench that make builds under build/eco1 from eco/*.patch; the layout is
# the ECO stage's output, made from the routed Release 1.0 database.
include = "signoff/cfe_part.limits.toml"
design  = "designs/cfe_part_eco1.json"

# files.synth is the patched RTL's own synthesis, which equiv compares with
# the ECO's final netlist register by register.
[files]
synth = "build/cfe_part_eco1/1_synth.v"
def   = "build/cfe_part_eco1/9_eco.def"
gds   = "build/cfe_part_eco1/9_eco.gds"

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
