`timescale 1ns/1ps
// -----------------------------------------------------------------------------
// reset_start_tb.sv : assertions from a random start before rst_n falls
// -----------------------------------------------------------------------------

module reset_start_tb;

  logic core_clk = 1'b0;
  logic adc_clk  = 1'b0;
  logic host_clk = 1'b0;
  logic rst_n    = 1'b1;

  always #4.85   core_clk = ~core_clk;
  always #7.8125 adc_clk  = ~adc_clk;
  always #20.0   host_clk = ~host_clk;

  wire [15:0] host_tx_data;
  wire        host_tx_valid;
  wire        host_rx_ready;
  wire        irq;
  wire [1:0]  scan_out;

  badlands dut (
    .adc_clk       (adc_clk),
    .adc_data      (14'd0),
    .adc_ovr       (1'b0),
    .host_clk      (host_clk),
    .host_rx_data  (8'd0),
    .host_rx_valid (1'b0),
    .host_rx_ready (host_rx_ready),
    .host_tx_data  (host_tx_data),
    .host_tx_valid (host_tx_valid),
    .host_tx_ready (1'b1),
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .sweep_trig    (1'b0),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out)
  );

  // About 30 core edges pass from the start state before rst_n falls.
  // With +plant the drift loop's shift is forced out of its 8-bit range for
  // one cycle after reset, which its range assertion must report.
  initial begin
    #300.0;
    rst_n = 1'b0;
    #200.0;
    rst_n = 1'b1;
    #1000.0;
    if ($test$plusargs("plant")) begin
      @(negedge core_clk);
      force dut.u_core.u_loop.whole_bins = 9'h080;
      @(negedge core_clk);
      release dut.u_core.u_loop.whole_bins;
    end
    #1000.0;
    $display("RESET START END");
    $finish;
  end

endmodule
