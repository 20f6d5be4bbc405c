# ============================================================================
# cfe_part_eco4.toml : partition after ECO 4 (Release 1.5)
# ============================================================================
# The same locked limits as the base level. The design is Release 1.4's
# RTL with ECO 4's patches, which make builds under build/eco4; the layout
# is the ECO 4 stage's output, made from the grade's routed Release 1.4
# partition by joining spare gates with metal only.
include = "signoff/cfe_part.limits.toml"
design  = "designs/cfe_part_eco4.json"

# files.synth is a synthesis of the ECO 4 RTL at this grade's clock, which
# equiv compares with the final netlist, spares and all.
[files]
synth = "build/cfe_part_eco4/resynth/cfe_part.v"
def   = "build/cfe_part_eco4/9_eco.def"
gds   = "build/cfe_part_eco4/9_eco.gds"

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

# Metal-only fix on the routed Release 1.4 partition
# The stage moves spare inputs off their TIELO nets and splits the output
# nets of the error_pending flops; no cell is added, removed, moved or
# resized, and fill stays, so the base layers are kept with the placement.
[frozen]
start  = "build/cfe_part_eco3/9_eco.def"
keep   = ["base_layers", "ports", "pins", "pin_order", "outline", "placement"]
reason = "metal-only functional fix: spare gates of the Release 1.4 islands joined by new wires, every cell and the fill in place"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# Derived before the first sign-off run from the stage's own count, which
# compares the wires of every net of the final DEF with the start's as the
# frozen check does: 35 nets at 1.35 GHz and 38 at 1.5 GHz for the first
# mapping, 32 and 31 for the final one (the fix's new nets, the nets that
# it joins and the router's rip-up). The bound keeps about 25 nets for a
# change of spares in a metal repair (design specification, section 16.4).
[[goal]]
figure = "nets_rerouted"
max = 60

# Bench goals of Release 1.4, repeated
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
