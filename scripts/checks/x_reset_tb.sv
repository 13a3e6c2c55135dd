`timescale 1ns/1ps
// -----------------------------------------------------------------------------
// x_reset_tb.sv : control outputs known after reset from an all-X start
// -----------------------------------------------------------------------------

// The ID of the release under check, 0xBADC5001 unless the make names another
`ifndef EXPECTED_ID
`define EXPECTED_ID 32'hBADC5001
`endif

module x_reset_tb;

  localparam real CORE_NS  = 9.7;
  localparam real ADC_NS   = 15.625;
  localparam real HOST_NS  = 40.0;
  localparam real RESET_NS = 200.0;
  localparam real WATCH_NS = 4000.0;
  localparam logic [31:0] EXPECTED_ID = `EXPECTED_ID;

  logic        core_clk      = 1'b0;
  logic        adc_clk       = 1'b0;
  logic        host_clk      = 1'b0;
  logic        rst_n         = 1'bx;
  logic [7:0]  host_rx_data  = 8'hxx;
  logic        host_rx_valid = 1'b0;
  logic        host_tx_ready = 1'b1;
  logic [13:0] adc_data      = 14'hxxxx;
  logic        adc_ovr       = 1'b0;
  wire         host_rx_ready;
  wire  [15:0] host_tx_data;
  wire         host_tx_valid;
  wire         irq;
  wire  [1:0]  scan_out;

  badlands dut (
    .adc_clk       (adc_clk),
    .adc_data      (adc_data),
    .adc_ovr       (adc_ovr),
    .host_clk      (host_clk),
    .host_rx_data  (host_rx_data),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (host_rx_ready),
    .host_tx_data  (host_tx_data),
    .host_tx_valid (host_tx_valid),
    .host_tx_ready (host_tx_ready),
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .sweep_trig    (1'b0),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out)
  );

  // The clocks start at unrelated phases, as on the board.
  initial begin #3.1 forever #(CORE_NS / 2.0) core_clk = ~core_clk; end
  initial begin #5.3 forever #(ADC_NS / 2.0)  adc_clk  = ~adc_clk;  end
  initial begin #7.9 forever #(HOST_NS / 2.0) host_clk = ~host_clk; end

  // ===========================================================================
  // Monitor
  // ===========================================================================

  // Every control output is sampled each nanosecond from the release of
  // rst_n. The outbound data word is not judged.
  bit   watching = 1'b0;
  int   unknown_count = 0;
  real  first_unknown_ns = -1.0;
  string first_unknown_name = "";

  task automatic note_unknown(string name);
    unknown_count++;
    if (first_unknown_ns < 0.0) begin
      first_unknown_ns = $realtime;
      first_unknown_name = name;
    end
  endtask

  always #1.0 if (watching) begin
    if ($isunknown(host_rx_ready)) note_unknown("host_rx_ready");
    if ($isunknown(host_tx_valid)) note_unknown("host_tx_valid");
    if ($isunknown(irq))           note_unknown("irq");
    if ($isunknown(scan_out[0]))   note_unknown("scan_out[0]");
    if ($isunknown(scan_out[1]))   note_unknown("scan_out[1]");
  end

  // ===========================================================================
  // Host link
  // ===========================================================================

  task automatic send_byte(input logic [7:0] value);
    @(posedge host_clk);
    #12.0;
    host_rx_data  = value;
    host_rx_valid = 1'b1;
    do @(posedge host_clk); while (host_rx_ready !== 1'b1);
    #12.0;
    host_rx_valid = 1'b0;
    host_rx_data  = 8'hxx;
  endtask

  logic [15:0] words [$];

  always @(posedge host_clk)
    if (watching && host_tx_valid === 1'b1 && host_tx_ready === 1'b1)
      words.push_back(host_tx_data);

  // ===========================================================================
  // Sequence
  // ===========================================================================

  // rst_n starts unknown, is asserted for the specification's minimum of
  // 200 ns and released. A read of the ID register then shows that the link
  // leaves reset working, not merely quiet.
  initial begin
    #20.0;
    rst_n = 1'b0;
    #RESET_NS;
    rst_n = 1'b1;
    watching = 1'b1;

    fork
      begin
        #1000.0;
        send_byte(8'h52);
        send_byte(8'h00);
      end
    join_none
    #WATCH_NS;
    watching = 1'b0;

    $display("ID read answered with %0d words", words.size());
    foreach (words[i])
      $display("  word %0d = %h", i, words[i]);

    if (unknown_count > 0) begin
      $display("x-reset: FAIL, a control output was unknown after reset: %s first at %0.1f ns, %0d unknown samples in %0.0f ns",
               first_unknown_name, first_unknown_ns, unknown_count, WATCH_NS);
      $fatal(1);
    end
    if (words.size() != 3 || words[0] !== 16'h5200 || words[1] !== EXPECTED_ID[15:0] || words[2] !== EXPECTED_ID[31:16]) begin
      $display("x-reset: FAIL, the ID read after reset did not return 5200 %h %h", EXPECTED_ID[15:0], EXPECTED_ID[31:16]);
      $fatal(1);
    end
    $display("x-reset: PASS, host_rx_ready, host_tx_valid, irq and scan_out[1:0] known for %0.0f ns after a %0.0f ns reset from an all-X start, and the ID read answered",
             WATCH_NS, RESET_NS);
    $finish;
  end

endmodule
