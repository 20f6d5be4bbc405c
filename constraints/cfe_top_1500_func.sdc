# =============================================================================
# cfe_top_1500_func.sdc : cfe_top functional mode, 1.5 GHz grade (ps, fF)
# =============================================================================

set core_period 666.6
set apb_period  10000

# =============================================================================
# Clocks
# =============================================================================
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_pclk -period $apb_period  [get_ports apb_pclk]

set_clock_uncertainty -setup 22 [get_clocks {core_clk apb_pclk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk apb_pclk}]

# =============================================================================
# Mode
# =============================================================================
# Functional use holds the scan controls low.
set_case_analysis 0 [get_ports scan_en]
# Functional use holds the scan controls low.
set_case_analysis 0 [get_ports scan_mode]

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
# Client interface (core_clk)
# =============================================================================
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set client_inputs [get_ports {client_data[*] client_valid[*]}]
set_input_delay {*}$core -max 260 $client_inputs
set_input_delay {*}$core -min 0   $client_inputs

# =============================================================================
# Mapper interface (core_clk)
# =============================================================================
set mapper_inputs  [get_ports {map_req_valid[*] map_req_port[*]}]
set mapper_outputs [get_ports {map_blk_data[*] map_blk_valid[*] map_blk_port[*] map_fill[*] map_proto[*]}]
set_input_delay  {*}$core -max 335 $mapper_inputs
set_input_delay  {*}$core -min 0   $mapper_inputs
set_output_delay {*}$core -max 335 $mapper_outputs
set_output_delay {*}$core -min 0   $mapper_outputs

# =============================================================================
# APB interface (apb_pclk)
# =============================================================================
set apb [at_mean_arrival apb_pclk]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 5000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# =============================================================================
# Scan ports
# =============================================================================
# The chains do not shift here and scan_mode holds every scan_out bit at 0,
# so these delays give the ports the clock of their chain (19 is on
# apb_pclk, the others on core_clk) and 30% of a core period outside.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}
set scan_budget [expr {0.3 * $core_period}]
set_input_delay  {*}$core -max $scan_budget $core_scan_in
set_input_delay  {*}$core -min 0            $core_scan_in
set_output_delay {*}$core -max $scan_budget $core_scan_out
set_output_delay {*}$core -min 0            $core_scan_out
set_input_delay  {*}$apb  -max $scan_budget [get_ports {scan_in[19]}]
set_input_delay  {*}$apb  -min 0            [get_ports {scan_in[19]}]
set_output_delay {*}$apb  -max $scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$apb  -min 0            [get_ports {scan_out[19]}]

# scan_mode = 0 holds every scan_out bit at 0 through the chains' output
# gates, in the top and inside each partition, so no setup path ends there.
# The partition's timing view cannot show its gate and keeps the arc from
# the clock to scan_out that shift mode needs. Flat timing of both levels
# checks that every scan_out is a constant 0 in this mode.
set_false_path -setup -to [get_ports {scan_out[*]}]

# =============================================================================
# Resets
# =============================================================================
# Both resets are asserted asynchronously at their synchronizer and released
# through it, so recovery and removal against their clock mean nothing there.
# The input delays only give the ports a clock. They count from the clock
# port, not from the mean arrival, because the bounds below ignore clock
# latency and would otherwise lose the tree's insertion delay.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock apb_pclk 0 [get_ports apb_presetn]
# core_rst_n reaches its synchronizer within one functional core cycle, the
# unit in which the reset latency at the pins is counted.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# apb_presetn gets the 5 ns that the other APB inputs get.
set_max_delay 5000 -ignore_clock_latency -from [get_ports apb_presetn]
# Removal at the synchronizers is resolved by their two stages.
set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]

# =============================================================================
# APB crossing
# =============================================================================
set core_sync_first [get_cells {u_apb_core.u_sync_*.meta*}]
set apb_sync_first  [get_cells {u_apb_slave.u_sync_*.meta*}]
set apb_held        [get_cells {u_apb_slave.hold_*}]
set core_held       [get_cells {u_apb_core.response_*}]

# The request and notice acknowledge levels enter two-register synchronizers
# in core_clk. One core period leaves each first stage a full cycle to settle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to $core_sync_first
# Hold into a synchronizer means nothing, its two stages resolve it.
set_false_path -hold -from [get_clocks apb_pclk] -to $core_sync_first

# The acknowledge and notice levels enter the synchronizers in apb_pclk under
# the same bound.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to $apb_sync_first
# Hold into a synchronizer means nothing, its two stages resolve it.
set_false_path -hold -from [get_clocks core_clk] -to $apb_sync_first

# Address, write data and strobes are held while the request crosses and are
# sampled two core edges after it, so one core period keeps them ahead.
set_max_delay $core_period -ignore_clock_latency -from $apb_held -to [get_clocks core_clk]
# Held data is stable when it is sampled, so it has no hold check.
set_false_path -hold -from $apb_held -to [get_clocks core_clk]

# Read data and error are held while the acknowledge crosses, under the same
# bound.
set_max_delay $core_period -ignore_clock_latency -from $core_held -to [get_clocks apb_pclk]
# Held data is stable when it is sampled, so it has no hold check.
set_false_path -hold -from $core_held -to [get_clocks apb_pclk]
