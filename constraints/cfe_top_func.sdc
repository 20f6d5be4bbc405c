# =============================================================================
# cfe_top_func.sdc : cfe_top functional mode (ps, fF)
# =============================================================================

set core_period 740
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
# The chains do not shift here, and every scan_out bit is held at 0 by
# scan_mode, so these delays only give the ports a clock.
set_input_delay  {*}$core 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core 0 [get_ports {scan_out[*]}]

# =============================================================================
# Resets
# =============================================================================
# Both resets are asserted asynchronously at their synchronizer and released
# through it, so recovery and removal against their clock mean nothing there.
# The input delays only give the ports a clock.
set_input_delay {*}$core 0 [get_ports core_rst_n]
set_input_delay {*}$apb  0 [get_ports apb_presetn]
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
# The request toggle, the held address and write data cross into core_clk.
# The toggle passes a two-register synchronizer and the held data is sampled
# only after it, so one core period bounds both and keeps the data ahead of
# the toggle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# Hold across the crossing is covered by the handshake, not by the clocks.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]

# The acknowledge toggle, the status word and the held read data cross into
# apb_pclk under the same handshake, bounded by the same core period.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# Hold across the crossing is covered by the handshake, not by the clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
