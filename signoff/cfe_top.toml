# ============================================================================
# cfe_top.toml : sign-off configuration of the top level
# ============================================================================
include = "signoff/cfe_top.limits.toml"
design  = "designs/cfe_top.json"
patience = 3

[files]
synth = "build/cfe_top/1_synth.v"
def   = "build/cfe_top/8_final.def"
gds   = "build/cfe_top/8_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/cfe_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cfe_top_shift.sdc"]

# Macros
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/sram/fakeregfile_128x64.sv"]

[[macro]]
name = "cfe_part"
lef  = "build/cfe_part/cfe_part.lef"
gds  = "build/cfe_part/8_final.gds"
lib  = { slow = "build/cfe_part/cfe_part_ss.lib", fast = "build/cfe_part/cfe_part_ff.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after the first placement"

# Crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "apb_presetn"]
modes  = ["func"]
reason = "outside resets, asserted asynchronously and released through two-flop synchronizers"
