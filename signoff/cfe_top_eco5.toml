# ============================================================================
# cfe_top_eco5.toml : top after ECO 5 (Release 1.6)
# ============================================================================
# The grade's locked limits. The design is Release 1.5's RTL with ECO 5's
# patches, which make builds under build/eco5. The layout is the ECO 5
# stage's output, made from the grade's routed Release 1.5 top by joining
# spare cells with metal only, with the grade's ECO 4 partition views.
include = "signoff/cfe_top.limits.toml"
design  = "designs/cfe_top_eco5.json"
patience = 3

# files.synth is a synthesis of the ECO 5 RTL at this grade's clock, with
# the partition a black box, which equiv compares with the final netlist.
[files]
synth = "build/cfe_top_eco5/resynth/cfe_top.v"
def   = "build/cfe_top_eco5/9_eco.def"
gds   = "build/cfe_top_eco5/9_eco.gds"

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
lef  = "build/cfe_part_eco4/cfe_part.lef"
gds  = "build/cfe_part_eco4/9_eco.gds"
lib  = { slow = "build/cfe_part_eco4/cfe_part_ss.lib", typical = "build/cfe_part_eco4/cfe_part_tt.lib", fast = "build/cfe_part_eco4/cfe_part_ff.lib" }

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

# Power
# Drop is counted from the bumps. Each rail has 16 um pads on its own grid
# of 40.824 um (a tenth of the die's width), and the VSS grid is offset by
# half a pitch. The pads cover the whole L except the notch, with 40 for VDD
# and 35 for VSS. The sources are points on the M9 straps under each pad, as
# bumps.tcl in the top's flow writes them from the final database. Each
# partition counts with the power of its own sign-off run, the ECO 2
# partition's, which the sign-off command takes by default.
[power]
sources.VDD = [
    ["M9", 16.200, 3.806], ["M9", 16.200, 10.206], ["M9", 16.200, 16.606], ["M9", 10.800, 3.806], ["M9", 10.800, 10.206], ["M9", 10.800, 16.606], ["M9", 5.400, 3.806], ["M9", 5.400, 10.206], ["M9", 5.400, 16.606],
    ["M9", 16.200, 44.630], ["M9", 16.200, 51.030], ["M9", 16.200, 57.430], ["M9", 10.800, 44.630], ["M9", 10.800, 51.030], ["M9", 10.800, 57.430], ["M9", 5.400, 44.630], ["M9", 5.400, 51.030], ["M9", 5.400, 57.430],
    ["M9", 16.200, 85.454], ["M9", 16.200, 91.854], ["M9", 16.200, 98.254], ["M9", 10.800, 85.454], ["M9", 10.800, 91.854], ["M9", 10.800, 98.254], ["M9", 5.400, 85.454], ["M9", 5.400, 91.854], ["M9", 5.400, 98.254],
    ["M9", 16.200, 126.278], ["M9", 16.200, 132.678], ["M9", 16.200, 139.078], ["M9", 10.800, 126.278], ["M9", 10.800, 132.678], ["M9", 10.800, 139.078], ["M9", 5.400, 126.278], ["M9", 5.400, 132.678], ["M9", 5.400, 139.078],
    ["M9", 16.200, 167.102], ["M9", 16.200, 173.502], ["M9", 16.200, 179.902], ["M9", 10.800, 167.102], ["M9", 10.800, 173.502], ["M9", 10.800, 179.902], ["M9", 5.400, 167.102], ["M9", 5.400, 173.502], ["M9", 5.400, 179.902],
    ["M9", 54.000, 3.806], ["M9", 54.000, 10.206], ["M9", 54.000, 16.606], ["M9", 48.600, 3.806], ["M9", 48.600, 10.206], ["M9", 48.600, 16.606],
    ["M9", 54.000, 44.630], ["M9", 54.000, 51.030], ["M9", 54.000, 57.430], ["M9", 48.600, 44.630], ["M9", 48.600, 51.030], ["M9", 48.600, 57.430],
    ["M9", 54.000, 85.454], ["M9", 54.000, 91.854], ["M9", 54.000, 98.254], ["M9", 48.600, 85.454], ["M9", 48.600, 91.854], ["M9", 48.600, 98.254],
    ["M9", 54.000, 126.278], ["M9", 54.000, 132.678], ["M9", 54.000, 139.078], ["M9", 48.600, 126.278], ["M9", 48.600, 132.678], ["M9", 48.600, 139.078],
    ["M9", 54.000, 167.102], ["M9", 54.000, 173.502], ["M9", 54.000, 179.902], ["M9", 48.600, 167.102], ["M9", 48.600, 173.502], ["M9", 48.600, 179.902],
    ["M9", 97.200, 3.806], ["M9", 97.200, 10.206], ["M9", 97.200, 16.606], ["M9", 91.800, 3.806], ["M9", 91.800, 10.206], ["M9", 91.800, 16.606], ["M9", 86.400, 3.806], ["M9", 86.400, 10.206], ["M9", 86.400, 16.606],
    ["M9", 97.200, 44.630], ["M9", 97.200, 51.030], ["M9", 97.200, 57.430], ["M9", 91.800, 44.630], ["M9", 91.800, 51.030], ["M9", 91.800, 57.430], ["M9", 86.400, 44.630], ["M9", 86.400, 51.030], ["M9", 86.400, 57.430],
    ["M9", 97.200, 85.454], ["M9", 97.200, 91.854], ["M9", 97.200, 98.254], ["M9", 91.800, 85.454], ["M9", 91.800, 91.854], ["M9", 91.800, 98.254], ["M9", 86.400, 85.454], ["M9", 86.400, 91.854], ["M9", 86.400, 98.254],
    ["M9", 97.200, 126.278], ["M9", 97.200, 132.678], ["M9", 97.200, 139.078], ["M9", 91.800, 126.278], ["M9", 91.800, 132.678], ["M9", 91.800, 139.078], ["M9", 86.400, 126.278], ["M9", 86.400, 132.678], ["M9", 86.400, 139.078],
    ["M9", 97.200, 167.102], ["M9", 97.200, 173.502], ["M9", 97.200, 179.902], ["M9", 91.800, 167.102], ["M9", 91.800, 173.502], ["M9", 91.800, 179.902], ["M9", 86.400, 167.102], ["M9", 86.400, 173.502], ["M9", 86.400, 179.902],
    ["M9", 135.000, 3.806], ["M9", 135.000, 10.206], ["M9", 135.000, 16.606], ["M9", 129.600, 3.806], ["M9", 129.600, 10.206], ["M9", 129.600, 16.606],
    ["M9", 135.000, 44.630], ["M9", 135.000, 51.030], ["M9", 135.000, 57.430], ["M9", 129.600, 44.630], ["M9", 129.600, 51.030], ["M9", 129.600, 57.430],
    ["M9", 135.000, 85.454], ["M9", 135.000, 91.854], ["M9", 135.000, 98.254], ["M9", 129.600, 85.454], ["M9", 129.600, 91.854], ["M9", 129.600, 98.254],
    ["M9", 135.000, 126.278], ["M9", 135.000, 132.678], ["M9", 135.000, 139.078], ["M9", 129.600, 126.278], ["M9", 129.600, 132.678], ["M9", 129.600, 139.078],
    ["M9", 135.000, 167.102], ["M9", 135.000, 173.502], ["M9", 135.000, 179.902], ["M9", 129.600, 167.102], ["M9", 129.600, 173.502], ["M9", 129.600, 179.902],
    ["M9", 178.200, 3.806], ["M9", 178.200, 10.206], ["M9", 178.200, 16.606], ["M9", 172.800, 3.806], ["M9", 172.800, 10.206], ["M9", 172.800, 16.606], ["M9", 167.400, 3.806], ["M9", 167.400, 10.206], ["M9", 167.400, 16.606],
    ["M9", 178.200, 44.630], ["M9", 178.200, 51.030], ["M9", 178.200, 57.430], ["M9", 172.800, 44.630], ["M9", 172.800, 51.030], ["M9", 172.800, 57.430], ["M9", 167.400, 44.630], ["M9", 167.400, 51.030], ["M9", 167.400, 57.430],
    ["M9", 178.200, 85.454], ["M9", 178.200, 91.854], ["M9", 178.200, 98.254], ["M9", 172.800, 85.454], ["M9", 172.800, 91.854], ["M9", 172.800, 98.254], ["M9", 167.400, 85.454], ["M9", 167.400, 91.854], ["M9", 167.400, 98.254],
    ["M9", 178.200, 126.278], ["M9", 178.200, 132.678], ["M9", 178.200, 139.078], ["M9", 172.800, 126.278], ["M9", 172.800, 132.678], ["M9", 172.800, 139.078], ["M9", 167.400, 126.278], ["M9", 167.400, 132.678], ["M9", 167.400, 139.078],
    ["M9", 178.200, 167.102], ["M9", 178.200, 173.502], ["M9", 178.200, 179.902], ["M9", 172.800, 167.102], ["M9", 172.800, 173.502], ["M9", 172.800, 179.902], ["M9", 167.400, 167.102], ["M9", 167.400, 173.502], ["M9", 167.400, 179.902],
    ["M9", 216.000, 3.806], ["M9", 216.000, 10.206], ["M9", 216.000, 16.606], ["M9", 210.600, 3.806], ["M9", 210.600, 10.206], ["M9", 210.600, 16.606],
    ["M9", 216.000, 44.630], ["M9", 216.000, 51.030], ["M9", 216.000, 57.430], ["M9", 210.600, 44.630], ["M9", 210.600, 51.030], ["M9", 210.600, 57.430],
    ["M9", 216.000, 85.454], ["M9", 216.000, 91.854], ["M9", 216.000, 98.254], ["M9", 210.600, 85.454], ["M9", 210.600, 91.854], ["M9", 210.600, 98.254],
    ["M9", 259.200, 3.806], ["M9", 259.200, 10.206], ["M9", 259.200, 16.606], ["M9", 253.800, 3.806], ["M9", 253.800, 10.206], ["M9", 253.800, 16.606],
    ["M9", 259.200, 44.630], ["M9", 259.200, 51.030], ["M9", 259.200, 57.430], ["M9", 253.800, 44.630], ["M9", 253.800, 51.030], ["M9", 253.800, 57.430],
    ["M9", 259.200, 85.454], ["M9", 259.200, 91.854], ["M9", 259.200, 98.254], ["M9", 253.800, 85.454], ["M9", 253.800, 91.854], ["M9", 253.800, 98.254],
    ["M9", 297.000, 3.806], ["M9", 297.000, 10.206], ["M9", 297.000, 16.606], ["M9", 291.600, 3.806], ["M9", 291.600, 10.206], ["M9", 291.600, 16.606],
    ["M9", 297.000, 44.630], ["M9", 297.000, 51.030], ["M9", 297.000, 57.430], ["M9", 291.600, 44.630], ["M9", 291.600, 51.030], ["M9", 291.600, 57.430],
    ["M9", 297.000, 85.454], ["M9", 297.000, 91.854], ["M9", 297.000, 98.254], ["M9", 291.600, 85.454], ["M9", 291.600, 91.854], ["M9", 291.600, 98.254],
    ["M9", 340.200, 3.806], ["M9", 340.200, 10.206], ["M9", 340.200, 16.606], ["M9", 334.800, 3.806], ["M9", 334.800, 10.206], ["M9", 334.800, 16.606],
    ["M9", 340.200, 44.630], ["M9", 340.200, 51.030], ["M9", 340.200, 57.430], ["M9", 334.800, 44.630], ["M9", 334.800, 51.030], ["M9", 334.800, 57.430],
    ["M9", 340.200, 85.454], ["M9", 340.200, 91.854], ["M9", 340.200, 98.254], ["M9", 334.800, 85.454], ["M9", 334.800, 91.854], ["M9", 334.800, 98.254],
    ["M9", 383.400, 3.806], ["M9", 383.400, 10.206], ["M9", 383.400, 16.606], ["M9", 378.000, 3.806], ["M9", 378.000, 10.206], ["M9", 378.000, 16.606], ["M9", 372.600, 3.806], ["M9", 372.600, 10.206], ["M9", 372.600, 16.606],
    ["M9", 383.400, 44.630], ["M9", 383.400, 51.030], ["M9", 383.400, 57.430], ["M9", 378.000, 44.630], ["M9", 378.000, 51.030], ["M9", 378.000, 57.430], ["M9", 372.600, 44.630], ["M9", 372.600, 51.030], ["M9", 372.600, 57.430],
    ["M9", 383.400, 85.454], ["M9", 383.400, 91.854], ["M9", 383.400, 98.254], ["M9", 378.000, 85.454], ["M9", 378.000, 91.854], ["M9", 378.000, 98.254], ["M9", 372.600, 85.454], ["M9", 372.600, 91.854], ["M9", 372.600, 98.254],
]
sources.VSS = [
    ["M9", 35.100, 24.218], ["M9", 35.100, 30.618], ["M9", 35.100, 37.018], ["M9", 29.700, 24.218], ["M9", 29.700, 30.618], ["M9", 29.700, 37.018], ["M9", 24.300, 24.218], ["M9", 24.300, 30.618], ["M9", 24.300, 37.018],
    ["M9", 35.100, 65.042], ["M9", 35.100, 71.442], ["M9", 35.100, 77.842], ["M9", 29.700, 65.042], ["M9", 29.700, 71.442], ["M9", 29.700, 77.842], ["M9", 24.300, 65.042], ["M9", 24.300, 71.442], ["M9", 24.300, 77.842],
    ["M9", 35.100, 105.866], ["M9", 35.100, 112.266], ["M9", 35.100, 118.666], ["M9", 29.700, 105.866], ["M9", 29.700, 112.266], ["M9", 29.700, 118.666], ["M9", 24.300, 105.866], ["M9", 24.300, 112.266], ["M9", 24.300, 118.666],
    ["M9", 35.100, 146.690], ["M9", 35.100, 153.090], ["M9", 35.100, 159.490], ["M9", 29.700, 146.690], ["M9", 29.700, 153.090], ["M9", 29.700, 159.490], ["M9", 24.300, 146.690], ["M9", 24.300, 153.090], ["M9", 24.300, 159.490],
    ["M9", 35.100, 187.514], ["M9", 35.100, 193.914], ["M9", 35.100, 200.314], ["M9", 29.700, 187.514], ["M9", 29.700, 193.914], ["M9", 29.700, 200.314], ["M9", 24.300, 187.514], ["M9", 24.300, 193.914], ["M9", 24.300, 200.314],
    ["M9", 72.900, 24.218], ["M9", 72.900, 30.618], ["M9", 72.900, 37.018], ["M9", 67.500, 24.218], ["M9", 67.500, 30.618], ["M9", 67.500, 37.018],
    ["M9", 72.900, 65.042], ["M9", 72.900, 71.442], ["M9", 72.900, 77.842], ["M9", 67.500, 65.042], ["M9", 67.500, 71.442], ["M9", 67.500, 77.842],
    ["M9", 72.900, 105.866], ["M9", 72.900, 112.266], ["M9", 72.900, 118.666], ["M9", 67.500, 105.866], ["M9", 67.500, 112.266], ["M9", 67.500, 118.666],
    ["M9", 72.900, 146.690], ["M9", 72.900, 153.090], ["M9", 72.900, 159.490], ["M9", 67.500, 146.690], ["M9", 67.500, 153.090], ["M9", 67.500, 159.490],
    ["M9", 72.900, 187.514], ["M9", 72.900, 193.914], ["M9", 72.900, 200.314], ["M9", 67.500, 187.514], ["M9", 67.500, 193.914], ["M9", 67.500, 200.314],
    ["M9", 116.100, 24.218], ["M9", 116.100, 30.618], ["M9", 116.100, 37.018], ["M9", 110.700, 24.218], ["M9", 110.700, 30.618], ["M9", 110.700, 37.018],
    ["M9", 116.100, 65.042], ["M9", 116.100, 71.442], ["M9", 116.100, 77.842], ["M9", 110.700, 65.042], ["M9", 110.700, 71.442], ["M9", 110.700, 77.842],
    ["M9", 116.100, 105.866], ["M9", 116.100, 112.266], ["M9", 116.100, 118.666], ["M9", 110.700, 105.866], ["M9", 110.700, 112.266], ["M9", 110.700, 118.666],
    ["M9", 116.100, 146.690], ["M9", 116.100, 153.090], ["M9", 116.100, 159.490], ["M9", 110.700, 146.690], ["M9", 110.700, 153.090], ["M9", 110.700, 159.490],
    ["M9", 116.100, 187.514], ["M9", 116.100, 193.914], ["M9", 116.100, 200.314], ["M9", 110.700, 187.514], ["M9", 110.700, 193.914], ["M9", 110.700, 200.314],
    ["M9", 159.300, 24.218], ["M9", 159.300, 30.618], ["M9", 159.300, 37.018], ["M9", 153.900, 24.218], ["M9", 153.900, 30.618], ["M9", 153.900, 37.018], ["M9", 148.500, 24.218], ["M9", 148.500, 30.618], ["M9", 148.500, 37.018],
    ["M9", 159.300, 65.042], ["M9", 159.300, 71.442], ["M9", 159.300, 77.842], ["M9", 153.900, 65.042], ["M9", 153.900, 71.442], ["M9", 153.900, 77.842], ["M9", 148.500, 65.042], ["M9", 148.500, 71.442], ["M9", 148.500, 77.842],
    ["M9", 159.300, 105.866], ["M9", 159.300, 112.266], ["M9", 159.300, 118.666], ["M9", 153.900, 105.866], ["M9", 153.900, 112.266], ["M9", 153.900, 118.666], ["M9", 148.500, 105.866], ["M9", 148.500, 112.266], ["M9", 148.500, 118.666],
    ["M9", 159.300, 146.690], ["M9", 159.300, 153.090], ["M9", 159.300, 159.490], ["M9", 153.900, 146.690], ["M9", 153.900, 153.090], ["M9", 153.900, 159.490], ["M9", 148.500, 146.690], ["M9", 148.500, 153.090], ["M9", 148.500, 159.490],
    ["M9", 159.300, 187.514], ["M9", 159.300, 193.914], ["M9", 159.300, 200.314], ["M9", 153.900, 187.514], ["M9", 153.900, 193.914], ["M9", 153.900, 200.314], ["M9", 148.500, 187.514], ["M9", 148.500, 193.914], ["M9", 148.500, 200.314],
    ["M9", 197.100, 24.218], ["M9", 197.100, 30.618], ["M9", 197.100, 37.018], ["M9", 191.700, 24.218], ["M9", 191.700, 30.618], ["M9", 191.700, 37.018],
    ["M9", 197.100, 65.042], ["M9", 197.100, 71.442], ["M9", 197.100, 77.842], ["M9", 191.700, 65.042], ["M9", 191.700, 71.442], ["M9", 191.700, 77.842],
    ["M9", 197.100, 105.866], ["M9", 197.100, 112.266], ["M9", 197.100, 118.666], ["M9", 191.700, 105.866], ["M9", 191.700, 112.266], ["M9", 191.700, 118.666],
    ["M9", 197.100, 146.690], ["M9", 197.100, 153.090], ["M9", 197.100, 159.490], ["M9", 191.700, 146.690], ["M9", 191.700, 153.090], ["M9", 191.700, 159.490],
    ["M9", 197.100, 187.514], ["M9", 197.100, 193.914], ["M9", 197.100, 200.314], ["M9", 191.700, 187.514], ["M9", 191.700, 193.914], ["M9", 191.700, 200.314],
    ["M9", 240.300, 24.218], ["M9", 240.300, 30.618], ["M9", 240.300, 37.018], ["M9", 234.900, 24.218], ["M9", 234.900, 30.618], ["M9", 234.900, 37.018], ["M9", 229.500, 24.218], ["M9", 229.500, 30.618], ["M9", 229.500, 37.018],
    ["M9", 240.300, 65.042], ["M9", 240.300, 71.442], ["M9", 240.300, 77.842], ["M9", 234.900, 65.042], ["M9", 234.900, 71.442], ["M9", 234.900, 77.842], ["M9", 229.500, 65.042], ["M9", 229.500, 71.442], ["M9", 229.500, 77.842],
    ["M9", 278.100, 24.218], ["M9", 278.100, 30.618], ["M9", 278.100, 37.018], ["M9", 272.700, 24.218], ["M9", 272.700, 30.618], ["M9", 272.700, 37.018],
    ["M9", 278.100, 65.042], ["M9", 278.100, 71.442], ["M9", 278.100, 77.842], ["M9", 272.700, 65.042], ["M9", 272.700, 71.442], ["M9", 272.700, 77.842],
    ["M9", 321.300, 24.218], ["M9", 321.300, 30.618], ["M9", 321.300, 37.018], ["M9", 315.900, 24.218], ["M9", 315.900, 30.618], ["M9", 315.900, 37.018], ["M9", 310.500, 24.218], ["M9", 310.500, 30.618], ["M9", 310.500, 37.018],
    ["M9", 321.300, 65.042], ["M9", 321.300, 71.442], ["M9", 321.300, 77.842], ["M9", 315.900, 65.042], ["M9", 315.900, 71.442], ["M9", 315.900, 77.842], ["M9", 310.500, 65.042], ["M9", 310.500, 71.442], ["M9", 310.500, 77.842],
    ["M9", 359.100, 24.218], ["M9", 359.100, 30.618], ["M9", 359.100, 37.018], ["M9", 353.700, 24.218], ["M9", 353.700, 30.618], ["M9", 353.700, 37.018],
    ["M9", 359.100, 65.042], ["M9", 359.100, 71.442], ["M9", 359.100, 77.842], ["M9", 353.700, 65.042], ["M9", 353.700, 71.442], ["M9", 353.700, 77.842],
    ["M9", 402.300, 24.218], ["M9", 402.300, 30.618], ["M9", 402.300, 37.018], ["M9", 396.900, 24.218], ["M9", 396.900, 30.618], ["M9", 396.900, 37.018],
    ["M9", 402.300, 65.042], ["M9", 402.300, 71.442], ["M9", 402.300, 77.842], ["M9", 396.900, 65.042], ["M9", 396.900, 71.442], ["M9", 396.900, 77.842],
]

# Metal-only fix on the routed Release 1.5 top
# The stage moves the D of one apb_pclk spare flop and the inputs of three
# spare gates off their TIELO nets and splits the notice acknowledge net of
# the APB slave. No cell is added, removed, moved or resized, the spare flop
# keeps its leaf and its chain hop, and fill stays, so the clock tree and
# the base layers are kept with the placement. The start is Release 1.5's
# routed top DEF read into a database of the timer's schema (make
# eco5-top-start).
[frozen]
start  = "build/cfe_top_eco5/start/9_eco.odb"
keep   = ["clock_tree", "base_layers", "placement", "ports", "pins", "pin_order", "outline"]
reason = "metal-only fix of the APB crossing: four spares of the Release 1.5 islands joined by new wires, every cell and the fill in place"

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

# Set before the first sign-off run from the stage's own count of changed
# nets: 10 at 1.35 GHz (the four new nets, the acknowledge, the two APB
# inputs, the spare flop's D and two TIELO nets). The bound leaves room for
# the router's rip-up and for a change of spares in a metal repair.
[[goal]]
figure = "nets_rerouted"
max = 30

# Shortest Ethernet gap at the mapper
# The bench prints it as bench_eth_gap_min_chars, which the record names with
# a second prefix. Throughput and read latency are goals of the limits.
[[goal]]
figure = "bench_bench_eth_gap_min_chars"
min = 5
