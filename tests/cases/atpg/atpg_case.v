// -----------------------------------------------------------------------------
// atpg_case.v : small full-scan netlist for the pattern generator
// -----------------------------------------------------------------------------

module atpg_case (core_clk, adc_clk, rst_n, test_mode, scan_en, scan_in, scan_out, data_in, data_out);
 input core_clk;
 input adc_clk;
 input rst_n;
 input test_mode;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input [3:0] data_in;
 output [1:0] data_out;

 wire adc_domain_clk;
 wire gated_clk;
 wire reset_n;
 wire meta_q;
 wire sync_q;
 wire high;
 wire low;
 wire scan_enable;
 wire f0_q;
 wire f1_q;
 wire f2_q;
 wire f3_q;
 wire g0_q;
 wire g1_q;
 wire a0_q;
 wire a1_q;
 wire lockup_q;
 wire g0_scan;
 wire box_q;
 wire f0_d;
 wire f1_d;
 wire f2_d;
 wire f3_d;
 wire g0_d;
 wire g1_d;
 wire a0_d;
 wire a1_d;
 wire enable;
 wire mixed;
 wire test_n;
 wire guarded;
 wire same;
 wire never;
 wire out_0;
 wire bist_off;
 wire bist_data;

 // clocks and reset in the test mode
 sg13g2_mux2_2 u_adc_clock_mux (.A0(adc_clk), .A1(core_clk), .S(test_mode), .X(adc_domain_clk));
 sg13g2_slgcp_1 u_gate (.CLK(core_clk), .GATE(enable), .SCE(scan_enable), .GCLK(gated_clk));
 sg13g2_tiehi u_high (.L_HI(high));
 sg13g2_tielo u_low (.L_LO(low));
 sg13g2_sdfrbpq_1 u_meta (.Q(meta_q), .CLK(core_clk), .RESET_B(rst_n), .SCD(scan_in[0]), .D(high), .SCE(scan_enable));
 sg13g2_sdfrbpq_1 u_sync (.Q(sync_q), .CLK(core_clk), .RESET_B(rst_n), .SCD(meta_q), .D(meta_q), .SCE(scan_enable));
 sg13g2_mux2_1 u_bypass (.A0(sync_q), .A1(rst_n), .S(test_mode), .X(reset_n));
 sg13g2_buf_1 u_scan_enable (.A(scan_en), .X(scan_enable));

 // core domain
 sg13g2_nand2_1 u_f0_d (.A(data_in[0]), .B(f3_q), .Y(f0_d));
 sg13g2_xor2_1 u_f1_d (.A(f0_q), .B(data_in[1]), .X(f1_d));
 sg13g2_a21oi_1 u_f2_d (.A1(f1_q), .A2(g1_q), .B1(data_in[2]), .Y(f2_d));
 sg13g2_xnor2_1 u_f3_d (.A(box_q), .B(f2_q), .Y(f3_d));
 sg13g2_sdfrbpq_1 u_f0 (.Q(f0_q), .CLK(core_clk), .RESET_B(reset_n), .SCD(sync_q), .D(f0_d), .SCE(scan_enable));
 sg13g2_sdfrbpq_1 u_f1 (.Q(f1_q), .CLK(core_clk), .RESET_B(reset_n), .SCD(f0_q), .D(f1_d), .SCE(scan_enable));
 sg13g2_sdfrbpq_1 u_f2 (.Q(f2_q), .CLK(core_clk), .RESET_B(reset_n), .SCD(scan_in[1]), .D(f2_d), .SCE(scan_enable));
 sg13g2_sdfrbpq_1 u_f3 (.Q(f3_q), .CLK(core_clk), .RESET_B(reset_n), .SCD(f2_q), .D(f3_d), .SCE(scan_enable));

 // gated domain
 sg13g2_nor2_1 u_enable (.A(f0_q), .B(data_in[3]), .Y(enable));
 sg13g2_o21ai_1 u_g0_d (.A1(f1_q), .A2(f2_q), .B1(a1_q), .Y(g0_d));
 sg13g2_mux2_1 u_g1_d (.A0(g0_q), .A1(f3_q), .S(data_in[0]), .X(g1_d));
 sg13g2_sdfrbpq_1 u_g0 (.Q(g0_q), .CLK(gated_clk), .RESET_B(reset_n), .SCD(f3_q), .D(g0_d), .SCE(scan_enable));
 sg13g2_inv_1 u_g0_scan (.A(g0_q), .Y(g0_scan));
 sg13g2_sdfrbpq_1 u_g1 (.Q(g1_q), .CLK(gated_clk), .RESET_B(reset_n), .SCD(g0_scan), .D(g1_d), .SCE(scan_enable));

 // second domain behind the clock multiplexer, after a lockup latch
 sg13g2_dllrq_1 u_lockup (.D(f1_q), .GATE_N(core_clk), .RESET_B(high), .Q(lockup_q));
 sg13g2_and2_1 u_a0_d (.A(data_in[1]), .B(g0_q), .X(a0_d));
 sg13g2_nor2b_1 u_a1_d (.A(a0_q), .B_N(f1_q), .Y(a1_d));
 sg13g2_sdfrbpq_1 u_a0 (.Q(a0_q), .CLK(adc_domain_clk), .RESET_B(reset_n), .SCD(lockup_q), .D(a0_d), .SCE(scan_enable));
 sg13g2_sdfrbpq_1 u_a1 (.Q(a1_q), .CLK(adc_domain_clk), .RESET_B(reset_n), .SCD(a0_q), .D(a1_d), .SCE(scan_enable));

 // black box between f1 and g0 and the core logic, its BIST inputs tied off
 sg13g2_tielo u_bist_off (.L_LO(bist_off));
 sg13g2_tielo u_bist_data (.L_LO(bist_data));
 box_2x2 u_box (.CLK(core_clk), .A(f1_q), .D(g0_q), .T(low), .A_BIST_EN(bist_off), .A_BIST_D(bist_data), .Q(box_q));

 // logic the test mode holds, and logic without effect
 sg13g2_inv_1 u_test_n (.A(test_mode), .Y(test_n));
 sg13g2_and2_1 u_guarded (.A(test_n), .B(a1_q), .X(guarded));
 sg13g2_and2_1 u_same (.A(f3_q), .B(f3_q), .X(same));
 sg13g2_nor2b_1 u_never (.A(f3_q), .B_N(same), .Y(never));
 sg13g2_or3_1 u_out_0 (.A(guarded), .B(never), .C(g1_q), .X(out_0));
 sg13g2_buf_1 u_out_0_buf (.A(out_0), .X(data_out[0]));
 sg13g2_xor2_1 u_out_1 (.A(box_q), .B(a1_q), .X(data_out[1]));

 // scan outputs
 sg13g2_buf_1 u_scan_out_0 (.A(a1_q), .X(scan_out[0]));
 sg13g2_buf_1 u_scan_out_1 (.A(g1_q), .X(scan_out[1]));
endmodule
