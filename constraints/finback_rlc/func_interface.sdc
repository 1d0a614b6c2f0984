# ----------------------------------------------------------------------------
# func_interface.sdc
# Functional port delays, drivers and loads
# ----------------------------------------------------------------------------

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# PHY receive, ch_clk0 to ch_clk7
# ============================================================================

# The PHY launches rx data on the same ch_clk that enters at the pin, so
# these delays count from the clock pin and not from the mean arrival.
foreach channel {0 1 2 3 4 5 6 7} {
  set receive [get_ports "rx${channel}_*"]
  set_input_delay -clock ch_clk$channel -max 580 $receive
  set_input_delay -clock ch_clk$channel -min  40 $receive
}

# ============================================================================
# Command, offset request and LLR ports, core_clk
# ============================================================================

set outside [at_mean_arrival core_clk]

# Command
set_input_delay  {*}$outside -max 445 [get_ports {cmd_data* cmd_valid}]
set_input_delay  {*}$outside -min   0 [get_ports {cmd_data* cmd_valid}]
set_output_delay {*}$outside -max 445 [get_ports cmd_ready]
set_output_delay {*}$outside -min   0 [get_ports cmd_ready]

# Offset request
set_output_delay {*}$outside -max 445 [get_ports {req_data* req_valid}]
set_output_delay {*}$outside -min   0 [get_ports {req_data* req_valid}]
set_input_delay  {*}$outside -max 445 [get_ports req_ready]
set_input_delay  {*}$outside -min   0 [get_ports req_ready]

# LLR stream, decoder hold of 20 ps
set_output_delay {*}$outside -max 400 [get_ports {llr_tdata* llr_tvalid llr_tlast llr_tid* llr_tuser*}]
set_output_delay {*}$outside -min -20 [get_ports {llr_tdata* llr_tvalid llr_tlast llr_tid* llr_tuser*}]
set_input_delay  {*}$outside -max 400 [get_ports llr_tready]
set_input_delay  {*}$outside -min   0 [get_ports llr_tready]

# ============================================================================
# Scan outputs, on the clock of each chain's last flop
# ============================================================================

# Chain 7 of every partition holds its ch_clk flops. Every other chain,
# the top's eight included, ends on core_clk.
set channel_chain_outputs {}
foreach channel {0 1 2 3 4 5 6 7} {
  set port [get_ports "scan_out\[[expr {8 * $channel + 7}]\]"]
  lappend channel_chain_outputs [get_full_name $port]
  set_output_delay -clock ch_clk$channel -max 400 $port
  set_output_delay -clock ch_clk$channel -min   0 $port
}
set core_chain_outputs {}
foreach port [get_ports scan_out*] {
  if {[get_full_name $port] ni $channel_chain_outputs} {
    lappend core_chain_outputs $port
  }
}
set_output_delay {*}$outside -max 400 $core_chain_outputs
set_output_delay {*}$outside -min   0 $core_chain_outputs
