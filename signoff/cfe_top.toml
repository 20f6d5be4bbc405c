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
lib  = { slow = "build/cfe_part/cfe_part_ss.lib", typical = "build/cfe_part/cfe_part_tt.lib", fast = "build/cfe_part/cfe_part_ff.lib" }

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

# Clocks and port budgets that the locked limits leave open
[[timing.clock]]
name           = "apb_pclk"
modes          = ["func"]
uncertainty_ns = [0.008, 0.022]

# In func mode scan_mode holds every scan_out bit at 0, and the scan ports
# get 30% of a core period outside.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.222]
output_ns = [0.0, 0.222]

# Shift mode keeps the functional budgets on the functional ports.
[[timing.port]]
name      = "client_*"
modes     = ["shift"]
input_ns  = [0.0, 0.260]

[[timing.port]]
name      = "map_*"
modes     = ["shift"]
input_ns  = [0.0, 0.335]
output_ns = [0.0, 0.335]

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan ports in shift mode get 30% of the 10 ns shift period on each side.
[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# APB crossing
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_slave.req", "u_apb_slave.notice_ack", "u_apb_core.ack", "u_apb_core.notice"]
reason = "four-phase request and acknowledge levels and the core-reset notice, each through a two-register synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_slave.hold_write", "u_apb_slave.hold_addr", "u_apb_slave.hold_wdata", "u_apb_slave.hold_strb"]
to     = ["u_apb_core.access_write", "u_apb_core.access_addr", "u_apb_core.access_wdata", "u_apb_core.access_strb"]
reason = "held stable while the request is high, and taken by the core only on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_core.response_rdata", "u_apb_core.response_error"]
to     = ["u_apb_slave.captured_rdata", "u_apb_slave.captured_error"]
reason = "held stable while the acknowledge is high, and captured only on the synchronized acknowledge"

# Structure
[[allow]]
what   = "unread_input"
names  = ["apb_pprot"]
reason = "APB4 protection is accepted and ignored, since every register is open to every access type"
