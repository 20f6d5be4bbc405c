# =============================================================================
# cfe_top_1500_shift.sdc : cfe_top scan shift mode, 1.5 GHz grade (ps, fF)
# =============================================================================

set shift_period 10000

# =============================================================================
# Clocks
# =============================================================================
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name apb_pclk -period $shift_period [get_ports apb_pclk]

set_clock_uncertainty -setup 22 [get_clocks {core_clk apb_pclk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk apb_pclk}]

# =============================================================================
# Mode
# =============================================================================
# Shift holds every chain in shift for the whole mode.
set_case_analysis 1 [get_ports scan_en]
# Scan mode bypasses the reset synchronizers and opens the scan outputs.
set_case_analysis 1 [get_ports scan_mode]

# =============================================================================
# Port environment
# =============================================================================
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4  [all_outputs]
set_load 10 [get_ports {apb_prdata[*] apb_pready apb_pslverr}]

# =============================================================================
# Derates
# =============================================================================
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# =============================================================================
# Scan ports
# =============================================================================
# Chains 0 to 18 shift on core_clk and chain 19 on apb_pclk. The tester gets
# 30 % of the shift period on each side.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set apb  [at_mean_arrival apb_pclk]

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$core -max 3000 $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out

set_input_delay  {*}$apb -max 3000 [get_ports {scan_in[19]}]
set_input_delay  {*}$apb -min 0    [get_ports {scan_in[19]}]
set_output_delay {*}$apb -max 3000 [get_ports {scan_out[19]}]
set_output_delay {*}$apb -min 0    [get_ports {scan_out[19]}]

# =============================================================================
# Client and mapper interfaces (core_clk)
# =============================================================================
# The functional budgets are kept, so the port paths stay timed in shift.
set client_inputs  [get_ports {client_data[*] client_valid[*]}]
set mapper_inputs  [get_ports {map_req_valid[*] map_req_port[*]}]
set mapper_outputs [get_ports {map_blk_data[*] map_blk_valid[*] map_blk_port[*] map_fill[*] map_proto[*]}]
set_input_delay  {*}$core -max 260 $client_inputs
set_input_delay  {*}$core -min 0   $client_inputs
set_input_delay  {*}$core -max 335 $mapper_inputs
set_input_delay  {*}$core -min 0   $mapper_inputs
set_output_delay {*}$core -max 335 $mapper_outputs
set_output_delay {*}$core -min 0   $mapper_outputs

# =============================================================================
# APB interface (apb_pclk)
# =============================================================================
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 5000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# =============================================================================
# Resets
# =============================================================================
# Both resets are asserted asynchronously at their synchronizer and released
# through it, so recovery and removal against their clock mean nothing there.
# The input delays only give the ports a clock. They count from the clock
# port, not from the mean arrival, because the bounds below ignore clock
# latency and would otherwise lose the tree's insertion delay. In scan mode they
# also pass its bypass, with the same bounds.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock apb_pclk 0 [get_ports apb_presetn]
# core_rst_n reaches its synchronizer within one functional core cycle, the
# unit in which the reset latency at the pins is counted.
set_max_delay 666.6 -ignore_clock_latency -from [get_ports core_rst_n]
# apb_presetn gets the 5 ns that the other APB inputs get.
set_max_delay 5000 -ignore_clock_latency -from [get_ports apb_presetn]
# Removal at the synchronizers is resolved by their two stages.
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]

# =============================================================================
# APB crossing
# =============================================================================
# The synchronizers are on no chain and keep sampling the other domain while
# the chains shift, so the crossing keeps its functional bounds.
set core_sync_first [get_cells {u_apb_core.u_sync_*.meta*}]
set apb_sync_first  [get_cells {u_apb_slave.u_sync_*.meta*}]
set apb_held        [get_cells {u_apb_slave.hold_*}]
set core_held       [get_cells {u_apb_core.response_*}]

# The request and notice acknowledge levels enter two-register synchronizers
# in core_clk. One core period leaves each first stage a full cycle to settle.
set_max_delay 666.6 -ignore_clock_latency -from [get_clocks apb_pclk] -to $core_sync_first
# Hold into a synchronizer means nothing, its two stages resolve it.
set_false_path -hold -from [get_clocks apb_pclk] -to $core_sync_first

# The acknowledge and notice levels enter the synchronizers in apb_pclk under
# the same bound.
set_max_delay 666.6 -ignore_clock_latency -from [get_clocks core_clk] -to $apb_sync_first
# Hold into a synchronizer means nothing, its two stages resolve it.
set_false_path -hold -from [get_clocks core_clk] -to $apb_sync_first

# Address, write data and strobes are held while the request crosses and are
# sampled two core edges after it, so one core period keeps them ahead.
set_max_delay 666.6 -ignore_clock_latency -from $apb_held -to [get_clocks core_clk]
# Held data is stable when it is sampled, so it has no hold check.
set_false_path -hold -from $apb_held -to [get_clocks core_clk]

# Read data and error are held while the acknowledge crosses, under the same
# bound.
set_max_delay 666.6 -ignore_clock_latency -from $core_held -to [get_clocks apb_pclk]
# Held data is stable when it is sampled, so it has no hold check.
set_false_path -hold -from $core_held -to [get_clocks apb_pclk]
