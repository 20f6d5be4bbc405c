# =============================================================================
# settings.tcl : cfe_part layout settings by stage
# =============================================================================

# =============================================================================
# Floorplan
# =============================================================================
set design_top          cfe_part
set core_utilization    0.62
set core_aspect         [expr {107.0 / 82.0}]
set core_margin         1.08
set place_site          asap7sc7p5t
set tap_master          TAPCELL_ASAP7_75t_L
set tap_distance        25

# SRAM banks along the north edge, one mirrored pair for each port. The left
# bank of a pair is flipped (MY) so that both pin edges face the channel that
# holds the port's write pipeline.
set sram_master         fakeregfile_128x64
set sram_count          4
set sram_channel        12.96
set sram_channel_min    4.32
set sram_gap            1.08
set sram_halo           1.08
set sram_orientations   {MY R0}
# The bank's pins start 0.060 um above its origin at a 0.144 um pitch, and
# the M4 tracks start at 0.012 um at a 0.048 um pitch. A bank whose origin
# is off that pitch has its pins between tracks, which left spacing faults
# against its own supply bars that the router could not clear.
set sram_y_pitch        0.048
# M5 is kept off a strip this wide each side of a bank's pin edge. A via
# dropped onto a pin from M5 reaches to within 17 nm of the bank's own
# supply bars, so the pins are left along M4 instead.
set sram_pin_keepout    0.05

# =============================================================================
# Pins
# =============================================================================
# All pins sit on the south edge, west to east in this order. core_clk and
# core_rst_n are placed at the middle of the edge first.
set pin_side            bottom
set pin_layer           M5
set pin_centre          {core_clk core_rst_n}
set pin_groups {
    client  {client_data* client_valid*}
    read    {rd_req_valid rd_req_port rd_blk_data* rd_blk_valid rd_blk_port}
    status  {fill* proto*}
    config  {cfg_*}
    events  {sts_*}
    scan    {scan_en scan_mode scan_in* scan_out*}
}

# =============================================================================
# Power grid
# =============================================================================
set supply_pin_layer    M5
set rail_width          0.018
set rail_pitch          0.54
# layer  width  spacing  pitch  offset
set pdn_straps {
    M3   0.090  0.090   10.80  2.70
    M4   0.120  0.072   10.80  2.70
    M5   0.120  0.072    2.70  1.35
}

# =============================================================================
# Routing
# =============================================================================
set min_routing_layer   M2
set max_routing_layer   M5

# =============================================================================
# Scan
# =============================================================================
set scan_chains         2
set scan_flop_pattern   {^DFFHQNx([123])_ASAP7_75t_(L|SL)$}
set scan_flop_target    SDFHx%s_ASAP7_75t_L
set scan_out_cells      {u_scan_out0 u_scan_out1}
set scan_out_gate       AND2x2_ASAP7_75t_L
# Synchronizer first stages would go here to keep them out of the chains.
# The partition has one clock domain and none.
set scan_exclude        {}
set clock_gate_swap     {ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L}

# =============================================================================
# Placement
# =============================================================================
set place_density       0.70
set port_buffer         BUFx2_ASAP7_75t_L
set scan_controls       {scan_en scan_mode}
# Percent of the slew limit kept free for the wires still to come.
set slew_margin         15
set setup_margin        0
set hold_margin         0
set placed_wns_limit    -37

# =============================================================================
# Clock tree
# =============================================================================
set cts_corners         {ss ff}
set cts_root_buffer     BUFx12_ASAP7_75t_L
set cts_buffers         {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_max_skew        25
set cts_clock_layer     M5
# Hold repair leaves this much on top of the SDC's own margin, in ps.
set cts_hold_margin     10

# =============================================================================
# Routing and fill
# =============================================================================
set route_min_layer     M2
set route_max_layer     M5
# Hold is repaired again on the extracted wires of the first route. Flat
# timing reads hold inside a block 4 to 6 ps worse, so 10 ps is kept.
set route_hold_margin   10
set fill_cells          {}
foreach vt {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
