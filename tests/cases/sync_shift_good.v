// ----------------------------------------------------------------------------
// sync_shift_good.v
// Synchronizer fan-out that the shift proof accepts
// ----------------------------------------------------------------------------

module sync_shift_good (core_clk,
    ch_clk,
    core_rst_n,
    scan_en,
    scan_mode,
    cmd_valid,
    cmd_ready,
    scan_in,
    scan_out);
 input core_clk;
 input ch_clk;
 input core_rst_n;
 input scan_en;
 input scan_mode;
 input cmd_valid;
 output cmd_ready;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire scan_en_buffered;
 wire scan_en_inverted;
 wire gate_enable_test;
 wire scan_mode_inverted;
 wire toggle_qn;
 wire first_qn;
 wire first_inverted;
 wire request_seen;
 wire request_due;
 wire gate_enable;
 wire gated_clk;
 wire data_qn;
 wire reset_first_qn;
 wire reset_sync_qn;
 wire reset_held;
 wire tie_low;

 // Scan enable tree
 BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en),
    .Y(scan_en_buffered));
 INVx1_ASAP7_75t_R scan_en_inverter (.A(scan_en),
    .Y(scan_en_inverted));
 INVx1_ASAP7_75t_R gate_test_inverter (.A(scan_en_inverted),
    .Y(gate_enable_test));
 INVx1_ASAP7_75t_R scan_mode_inverter (.A(scan_mode),
    .Y(scan_mode_inverted));

 // Request toggle into its synchronizer
 SDFHx1_ASAP7_75t_L \u_rx_path.request_toggle$_DFF_P_  (.CLK(core_clk),
    .QN(toggle_qn),
    .D(cmd_valid),
    .SE(scan_en_buffered),
    .SI(scan_in[0]));
 DFFHQNx1_ASAP7_75t_L \u_rx_path.u_request_sync.first_stage$_DFF_P_  (.CLK(ch_clk),
    .D(toggle_qn),
    .QN(first_qn));
 INVx1_ASAP7_75t_R first_inverter (.A(first_qn),
    .Y(first_inverted));
 DFFHQNx1_ASAP7_75t_L \u_rx_path.u_request_sync.sync_out$_DFF_P_  (.CLK(ch_clk),
    .D(first_inverted),
    .QN(request_seen));

 // Synchronized request into scan data and a clock gate enable
 NAND2x1_ASAP7_75t_R request_logic (.A(request_seen),
    .B(cmd_valid),
    .Y(request_due));
 AND2x2_ASAP7_75t_R enable_logic (.A(request_seen),
    .B(cmd_valid),
    .Y(gate_enable));
 ICGx3_ASAP7_75t_L \u_rx_path.u_gate.u_icg  (.ENA(gate_enable),
    .GCLK(gated_clk),
    .SE(gate_enable_test),
    .CLK(ch_clk));
 SDFHx1_ASAP7_75t_L \u_rx_path.request_data$_DFF_P_  (.CLK(gated_clk),
    .QN(data_qn),
    .D(request_due),
    .SE(scan_en_buffered),
    .SI(toggle_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer (.A(data_qn),
    .Y(scan_out[0]));

 // Reset synchronizer with its scan bypass on an output
 DFFHQNx1_ASAP7_75t_L \u_rx_path.u_rst_sync_core.u_sync.first_stage$_DFF_P_  (.CLK(core_clk),
    .D(core_rst_n),
    .QN(reset_first_qn));
 DFFHQNx1_ASAP7_75t_L \u_rx_path.u_rst_sync_core.u_sync.sync_out$_DFF_P_  (.CLK(core_clk),
    .D(reset_first_qn),
    .QN(reset_sync_qn));
 NAND2x1_ASAP7_75t_R reset_bypass (.A(scan_mode_inverted),
    .B(reset_sync_qn),
    .Y(reset_held));
 AND2x2_ASAP7_75t_R ready_logic (.A(reset_held),
    .B(cmd_valid),
    .Y(cmd_ready));

 // Unused chain
 TIELOx1_ASAP7_75t_R scan_tie (.L(tie_low));
 BUFx2_ASAP7_75t_R scan_out_tie_buffer (.A(tie_low),
    .Y(scan_out[1]));
 TAPCELL_ASAP7_75t_R tap_0 ();
 FILLER_ASAP7_75t_R filler_0 ();
endmodule
