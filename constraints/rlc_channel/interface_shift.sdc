# ----------------------------------------------------------------------------
# interface_shift.sdc
# Scan shift port budgets and loads of the partition
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

set_load 5 [all_outputs]

set scan_outside [at_mean_arrival scan_clk]

# ============================================================================
# Scan chains
# ============================================================================

# The tester and the top's chain ports take 4 ns of the 10 ns period each
# way, which leaves 2 ns inside the partition.
set_input_delay  {*}$scan_outside -max 4000 [get_ports scan_in*]
set_input_delay  {*}$scan_outside -min 0    [get_ports scan_in*]
set_output_delay {*}$scan_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_outside -min 0    [get_ports scan_out*]

# ============================================================================
# Functional ports
# ============================================================================

# Shift captures nothing from these ports, but they switch with scan_clk in
# test and keep the same 4 ns budget.
set other_inputs [get_ports {core_rst_n ch_rst_n rx_data* rx_valid cmd_data* cmd_valid req_ready req_accepted llr_tready gb_rdata* mb_rdata*}]
set_input_delay {*}$scan_outside -max 4000 $other_inputs
set_input_delay {*}$scan_outside -min 0    $other_inputs

set other_outputs [get_ports {cmd_ready req_data* req_valid llr_tdata* llr_tvalid llr_tlast llr_tuser* gb_addr* gb_ce gb_we gb_wdata* gb_rcap mb_addr* mb_ce mb_we mb_wdata* mb_rcap}]
set_output_delay {*}$scan_outside -max 4000 $other_outputs
set_output_delay {*}$scan_outside -min 0    $other_outputs
