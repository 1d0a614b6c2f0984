# ----------------------------------------------------------------------------
# shift_interface.sdc
# Scan shift port delays, drivers and loads
# ----------------------------------------------------------------------------

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# ============================================================================
# Scan chains, scan_clk
# ============================================================================

# The tester drives and samples the chains with a fifth of the scan period
set outside [at_mean_arrival scan_clk]
set_input_delay  {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay  {*}$outside -min    0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min    0 [get_ports scan_out*]

# ============================================================================
# Functional ports held by the tester, scan_clk
# ============================================================================

set held_inputs  [get_ports {core_rst_n ch_rst_n* rx* cmd_data* cmd_valid req_ready llr_tready}]
set held_outputs [get_ports {cmd_ready req_data* req_valid llr_tdata* llr_tvalid llr_tlast llr_tid* llr_tuser*}]
set_input_delay  {*}$outside -max 2000 $held_inputs
set_input_delay  {*}$outside -min    0 $held_inputs
set_output_delay {*}$outside -max 2000 $held_outputs
set_output_delay {*}$outside -min    0 $held_outputs
