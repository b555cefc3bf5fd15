# -----------------------------------------------------------------------------
# vtsar_chip.sdc : scan shift mode constraints
# -----------------------------------------------------------------------------

# =============================================================================
# Clocks
# =============================================================================
# Each clock pin carries the tester's 25 MHz scan clock
create_clock -name core_clk   -period 40.0 [get_ports core_clk]
create_clock -name line_clk   -period 40.0 [get_ports line_clk]
create_clock -name fabric_clk -period 40.0 [get_ports fabric_clk]

set_clock_uncertainty -setup 0.39 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# =============================================================================
# Mode
# =============================================================================
# Test mode: scan-out muxes select the chains, clock gates open, resets bypass their synchronizers
set_case_analysis 1 [get_ports test_mode]
# Shift: every scan flop captures its scan input
set_case_analysis 1 [get_ports scan_enable]

# =============================================================================
# Board drive and load
# =============================================================================
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# =============================================================================
# Scan chains
# =============================================================================
# Chains 0 to 5 shift on the core clock, chain 6 on the line clock and chain 7
# on the fabric clock. Scan-in shares fabric_rx_data[7:0], scan-out fabric_tx_data[7:0].
set core_scan_in  [get_ports {fabric_rx_data[0] fabric_rx_data[1] fabric_rx_data[2] fabric_rx_data[3] fabric_rx_data[4] fabric_rx_data[5]}]
set core_scan_out [get_ports {fabric_tx_data[0] fabric_tx_data[1] fabric_tx_data[2] fabric_tx_data[3] fabric_tx_data[4] fabric_tx_data[5]}]
set_input_delay  -clock core_clk   -max 10.0 $core_scan_in
set_input_delay  -clock core_clk   -min 0.0  $core_scan_in
set_output_delay -clock core_clk   -max 10.0 $core_scan_out
set_output_delay -clock core_clk   -min 0.0  $core_scan_out

set_input_delay  -clock line_clk   -max 10.0 [get_ports {fabric_rx_data[6]}]
set_input_delay  -clock line_clk   -min 0.0  [get_ports {fabric_rx_data[6]}]
set_output_delay -clock line_clk   -max 10.0 [get_ports {fabric_tx_data[6]}]
set_output_delay -clock line_clk   -min 0.0  [get_ports {fabric_tx_data[6]}]

set_input_delay  -clock fabric_clk -max 10.0 [get_ports {fabric_rx_data[7]}]
set_input_delay  -clock fabric_clk -min 0.0  [get_ports {fabric_rx_data[7]}]
set_output_delay -clock fabric_clk -max 10.0 [get_ports {fabric_tx_data[7]}]
set_output_delay -clock fabric_clk -min 0.0  [get_ports {fabric_tx_data[7]}]

# =============================================================================
# Other ports
# =============================================================================
# Line clock
set line_inputs  [get_ports {ingress_* line_rst_n}]
set line_outputs [get_ports {egress_* fabric_tx_data[8] fabric_tx_data[9] fabric_tx_data[10] fabric_tx_data[11] fabric_tx_data[12] fabric_tx_data[13] fabric_tx_data[14] fabric_tx_data[15] fabric_tx_soc fabric_tx_valid fabric_tx_parity}]
set_input_delay  -clock line_clk   -max 10.0 $line_inputs
set_input_delay  -clock line_clk   -min 0.0  $line_inputs
set_output_delay -clock line_clk   -max 10.0 $line_outputs
set_output_delay -clock line_clk   -min 0.0  $line_outputs

# Fabric clock
set fabric_inputs [get_ports {fabric_rx_data[8] fabric_rx_data[9] fabric_rx_data[10] fabric_rx_data[11] fabric_rx_data[12] fabric_rx_data[13] fabric_rx_data[14] fabric_rx_data[15] fabric_rx_soc fabric_rx_valid fabric_rx_parity fabric_rx_credit fabric_rst_n}]
set_input_delay  -clock fabric_clk -max 10.0 $fabric_inputs
set_input_delay  -clock fabric_clk -min 0.0  $fabric_inputs

# Core clock
set core_inputs  [get_ports {core_rst_n test_mode scan_enable bist_start}]
set core_outputs [get_ports {bist_done bist_fail}]
set_input_delay  -clock core_clk   -max 10.0 $core_inputs
set_input_delay  -clock core_clk   -min 0.0  $core_inputs
set_output_delay -clock core_clk   -max 10.0 $core_outputs
set_output_delay -clock core_clk   -min 0.0  $core_outputs

# =============================================================================
# Resets
# =============================================================================
# In test mode each reset pin drives its domain's flops directly. The tester
# changes it only between shifts, so it keeps one bound of a shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {core_rst_n line_rst_n fabric_rst_n}]
# Asynchronous assertion: no removal check in shift
set_false_path -hold -from [get_ports {core_rst_n line_rst_n fabric_rst_n}]

# =============================================================================
# Clock crossings
# =============================================================================
# No chain crosses a clock, so a crossing is a functional path that shift does
# not use. It keeps a bound of one shift period.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks {line_clk fabric_clk}] -to [get_clocks core_clk]
# Asynchronous clocks: no hold check into the core clock
set_false_path -hold -from [get_clocks {line_clk fabric_clk}] -to [get_clocks core_clk]
# Crossings into the line clock, bounded as above
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks {core_clk fabric_clk}] -to [get_clocks line_clk]
# Asynchronous clocks: no hold check into the line clock
set_false_path -hold -from [get_clocks {core_clk fabric_clk}] -to [get_clocks line_clk]
# Crossings into the fabric clock, bounded as above
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks {core_clk line_clk}] -to [get_clocks fabric_clk]
# Asynchronous clocks: no hold check into the fabric clock
set_false_path -hold -from [get_clocks {core_clk line_clk}] -to [get_clocks fabric_clk]
