# ============================================================================
# cfe_part_1500_eco2.toml : partition after ECO 2, 1.5 GHz grade (Release 1.3)
# ============================================================================
# The grade's locked limits. The design is the patched RTL and bench under
# build/eco2; the layout is the ECO 2 stage's output, made from the grade's
# routed Release 1.2 partition.
include = "signoff/cfe_part_1500.limits.toml"
design  = "designs/cfe_part_1500_eco2.json"

# files.synth is the synthesis of the patched RTL at this grade's clock, from
# which the ECO stage took its cones.
[files]
synth = "build/cfe_part_1500_eco2/resynth/cfe_part.v"
def   = "build/cfe_part_1500_eco2/9_eco.def"
gds   = "build/cfe_part_1500_eco2/9_eco.gds"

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

# ECO against the routed Release 1.2 partition
# The start is the grade's routed partition of Release 1.2. The stage keeps its ports, pins, pin
# order and outline, so the abstract is unchanged; the banks are held in place
# by the stage and compared with the start by make check-same-eco2-1500. Release
# cells in the boxes around the new cells may move, so placement, netlist and
# clock tree are not kept.
[frozen]
start  = "build/cfe_part_1500/8_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "a functional ECO on the routed partition: changed cones replaced, new registers on existing clock leaves, neighbours in the write pipeline moved"

# Size of the ECO, derived in the design specification (section 14.4) from
# the cones that the stage takes from the synthesis of the patched RTL.
[[goal]]
figure = "cells_added"
max = 4650

[[goal]]
figure = "cells_removed"
max = 2900

[[goal]]
figure = "cells_moved"
max = 5250

[[goal]]
figure = "nets_rerouted"
max = 14200

# Bench goals of ECO 2
# The partition's limits set none, so the top's are repeated here, with the
# shortest Ethernet gap at the mapper. The bench prints it as
# bench_eth_gap_min_chars, which the record names with a second prefix.
[[goal]]
figure = "bench_bench_eth_gap_min_chars"
min = 5

[[goal]]
figure = "bench_channel_blocks_per_kcycle"
min = 1000

[[goal]]
figure = "bench_read_latency_max_cycles"
max = 10

[[goal]]
figure = "bench_read_latency_spread_cycles"
max = 0
