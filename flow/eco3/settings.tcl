# =============================================================================
# settings.tcl : ECO 3 stage settings (spare islands)
# =============================================================================

# Mix of one island: kind, master, count (design specification, section 15.1).
# LVT cells, 16 an island and 6.264 um of row.
set spare_mix {
    inv    INVx1_ASAP7_75t_L   2
    buf    BUFx2_ASAP7_75t_L   1
    nand2  NAND2x1_ASAP7_75t_L 2
    nor2   NOR2x1_ASAP7_75t_L  2
    and2   AND2x2_ASAP7_75t_L  1
    or2    OR2x2_ASAP7_75t_L   1
    xor2   XOR2x1_ASAP7_75t_L  1
    aoi22  AOI22x1_ASAP7_75t_L 1
    oai22  OAI22x1_ASAP7_75t_L 1
    ao21   AO21x1_ASAP7_75t_L  1
    sdfh   SDFHx1_ASAP7_75t_L  1
    tiehi  TIEHIx1_ASAP7_75t_L 1
    tielo  TIELOx1_ASAP7_75t_L 1
}

# Grid of the partition: 5 columns by 6 rows of 10.96 x 11.88 um over the
# 54.81 x 71.28 um die. A tile that holds logic gets an island at the mean
# place of that logic, so each port's write pipeline between its banks gets
# three islands and the logic below the banks fifteen.
set spare_part_grid  {5 6}
# Grid of the top: 17 columns by 9 rows of 24.01 x 22.68 um over the
# 408.24 x 204.12 um die.
set spare_top_grid   {17 9}

# A spare lands within this distance of its island's seed (Manhattan, um).
# With the release cells locked, a free run of 1.35 um for the spare flop
# lay up to 6.9 um away in the first run of the stage, and 8.3 um once the
# spares were kept off the M3 supply straps.
set spare_radius    10.0

# A spare flop joins the domain's shortest chain where a pair of neighbours
# there lies within this much more wire (both hops together, um) than the
# nearest pair. Balancing without a bound put flops up to 47 um from their
# leaf and cost the 1.35 GHz top 128 ps of setup on global routes.
set spare_chain_slack 8.0

# Hold margin of the stage's repair beyond the SDC's uncertainty, in ps, as
# the release's routed stages used.
set spare_hold_margin 2

# Spare check: a logic cell lies within this distance of a complete island,
# from the cell's centre to the nearest spare's centre (Euclidean, um).
set spare_reach_part  9.0
set spare_reach_top  24.0
