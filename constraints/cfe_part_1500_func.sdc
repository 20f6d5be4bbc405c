# =============================================================================
# cfe_part_1500_func.sdc : cfe_part functional mode, 1.5 GHz grade (ps, fF)
# =============================================================================

source /opt/signoff/sdc.tcl

# =============================================================================
# core_clk
# =============================================================================
set period 666.6
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# =============================================================================
# Mode
# =============================================================================
# Functional use holds scan shift and scan mode low.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# =============================================================================
# Derates
# =============================================================================
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay
# The SRAM has a typical view only, so it carries twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# =============================================================================
# Port environment
# =============================================================================
set data_inputs [all_inputs -no_clocks]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# =============================================================================
# Port budgets
# =============================================================================
# Every port is registered inside the partition and again by a station of
# the top, so a boundary path runs from one register to the other across the
# edge. The top's side does not shrink with the period, and flat timing of
# the 1.35 GHz layout measured it at up to 339.4 ps (client inputs of
# u_part6). The top's side therefore gets 54% of the period:
#   outside share  360 ps    0.54 x 666.6      station clock-to-Q, spine wire
#   inside share   284.6 ps  666.6 - 360 - 22  edge wire, buffers, setup
# Delays count from the mean clock arrival at the registers, so the budget
# holds once the tree is built. The minimum delays keep 25 ps of hold margin
# on the boundary registers beyond a zero-delay neighbour.
set outside     [at_mean_arrival core_clk]
set budget_max  [expr {0.54 * $period}]
set budget_min  -25

set_input_delay  {*}$outside -max $budget_max $data_inputs
set_input_delay  {*}$outside -min $budget_min $data_inputs
set_output_delay {*}$outside -max $budget_max [all_outputs]
set_output_delay {*}$outside -min $budget_min [all_outputs]
