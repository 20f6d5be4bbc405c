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

# ECO against the routed release database
# The start is Release 1.0's routed partition. The ECO keeps its ports,
# pins, pin order and outline, so the LEF view is unchanged, and leaves
# every start cell where it was. The clock tree gains the four new registers
# as sinks on existing leaves and nothing else.
[frozen]
start  = "build/cfe_part/8_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_port0.u_classifier.window_whole$_SDFF_PP0_", "u_port1.u_classifier.window_whole$_SDFF_PP0_",
          "u_port0.u_adapter.in_frame$_SDFF_PP0_", "u_port1.u_adapter.in_frame$_SDFF_PP0_"]
reason = "the four registers that ECO 1 adds are new sinks of the clock tree, on the leaves of their neighbours"

# Size of the ECO, derived in the design specification (section 12.4) from the
# patch's own synthesis before the stage was run on the database.
[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "cells_moved"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 400
