# ============================================================================
# cfe_part_1500.toml : sign-off of the partition, 1.5 GHz grade (Release 1.2)
# ============================================================================
# The grade's locked limits. The design is Release 1.1's RTL and bench (the
# copies that make patches under build/eco1), synthesized afresh against
# 666.6 ps and laid out by the release's flow with the grade's constraints and
# settings (design specification, section 13).
include = "signoff/cfe_part_1500.limits.toml"
design  = "designs/cfe_part_1500.json"

[files]
synth = "build/cfe_part_1500/1_synth.v"
def   = "build/cfe_part_1500/8_final.def"
gds   = "build/cfe_part_1500/8_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/cfe_part_1500_func.sdc"]

# Scan shift runs at 100 MHz in both grades, under the same constraints.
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
# Every partition port is registered inside and again by a top station. The
# top's side keeps its length in picoseconds from the 1.35 GHz grade (up to
# 339.4 ps measured), so 54% of the 666.6 ps period (360 ps) is given to the
# top's side, with 25 ps of hold in hand (design specification, section 13.2).
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [-0.025, 0.360]
output_ns = [-0.025, 0.360]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [-0.025, 4.5]
output_ns = [-0.025, 4.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# The grade is a drop-in for Release 1.1's partition: its ports, pin shapes,
# pin order and outline are those of Release 1.1's routed partition, which
# this table compares. The logic, placement and wires are the grade's own.
[frozen]
start  = "build/cfe_part_eco1/9_eco.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "a fresh implementation of the released RTL that keeps the release partition's abstract"
