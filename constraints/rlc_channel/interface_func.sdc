# ----------------------------------------------------------------------------
# interface_func.sdc
# Functional port budgets and loads of the partition
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set_load 5 [all_outputs]

# ============================================================================
# PHY receive (ch_clk)
# ============================================================================

# The PHY launches rx_data on the ch_clk that enters the pin, so these delays
# count from the pin and not from the mean arrival at the registers.
set rx_ports [get_ports {rx_data* rx_valid}]
set_input_delay -clock ch_clk -max 580 $rx_ports
set_input_delay -clock ch_clk -min 40  $rx_ports

# ============================================================================
# Macro buses (core_clk)
# ============================================================================

set core_outside [at_mean_arrival core_clk]

set macro_outputs [get_ports {gb_addr* gb_ce gb_we gb_wdata* gb_rcap mb_addr* mb_ce mb_we mb_wdata* mb_rcap}]
set_output_delay {*}$core_outside -max [expr {888.888 - 350}] $macro_outputs
set_output_delay {*}$core_outside -min 0                      $macro_outputs

set read_data [get_ports {gb_rdata* mb_rdata*}]
set_input_delay {*}$core_outside -max 280 $read_data
set_input_delay {*}$core_outside -min 0   $read_data

# ============================================================================
# Command, request and LLR streams (core_clk)
# ============================================================================

set stream_inputs [get_ports {cmd_data* cmd_valid}]
set_input_delay {*}$core_outside -max 450 $stream_inputs
set_input_delay {*}$core_outside -min 0   $stream_inputs

set ready_inputs [get_ports {req_ready llr_tready}]
set_input_delay {*}$core_outside -max 350 $ready_inputs
set_input_delay {*}$core_outside -min 0   $ready_inputs

# The request acceptance pulse comes from a register of the top, with the
# request ports' budget.
set_input_delay {*}$core_outside -max 350 [get_ports req_accepted]
set_input_delay {*}$core_outside -min 0   [get_ports req_accepted]

set stream_outputs [get_ports {cmd_ready req_data* req_valid llr_tdata* llr_tvalid llr_tlast llr_tuser*}]
set_output_delay {*}$core_outside -max [expr {888.888 - 450}] $stream_outputs
set_output_delay {*}$core_outside -min 0                      $stream_outputs

# ============================================================================
# Scan chains
# ============================================================================

# Chains 0 to 6 hold core_clk flops and chain 7 the ch_clk flops. The chain
# ports carry no functional data and get half a core period each way.
set core_chain_ports [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_outside -max 444.444 $core_chain_ports
set_input_delay {*}$core_outside -min 0       $core_chain_ports

set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_outside -max 444.444 $core_chain_ends
set_output_delay {*}$core_outside -min 0       $core_chain_ends

set channel_outside [at_mean_arrival ch_clk]

set_input_delay  {*}$channel_outside -max 444.444 [get_ports {scan_in[7]}]
set_input_delay  {*}$channel_outside -min 0       [get_ports {scan_in[7]}]
set_output_delay {*}$channel_outside -max 444.444 [get_ports {scan_out[7]}]
set_output_delay {*}$channel_outside -min 0       [get_ports {scan_out[7]}]
