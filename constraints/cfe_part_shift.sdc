# =============================================================================
# cfe_part_shift.sdc : cfe_part scan shift mode (ps, fF)
# =============================================================================

source /opt/signoff/sdc.tcl

# =============================================================================
# core_clk
# =============================================================================
set period 10000
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 22 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# =============================================================================
# Mode
# =============================================================================
# Shift holds scan shift and scan mode high for the whole mode.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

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
# Shift runs at 100 MHz, so the functional shares of the period are kept as
# they are and the minimum delays keep the same 25 ps of hold margin.
set outside     [at_mean_arrival core_clk]
set budget_max  [expr {0.45 * $period}]
set budget_min  -25

set_input_delay  {*}$outside -max $budget_max $data_inputs
set_input_delay  {*}$outside -min $budget_min $data_inputs
set_output_delay {*}$outside -max $budget_max [all_outputs]
set_output_delay {*}$outside -min $budget_min [all_outputs]
