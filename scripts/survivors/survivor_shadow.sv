`timescale 1ns/1ps
// -----------------------------------------------------------------------------
// survivor_shadow.sv : mutated design beside the chip, outputs compared
// -----------------------------------------------------------------------------

module survivor_shadow (
  input wire        adc_clk,
  input wire [13:0] adc_data,
  input wire        adc_ovr,
  input wire        host_clk,
  input wire [7:0]  host_rx_data,
  input wire        host_rx_valid,
  input wire        host_rx_ready,
  input wire [15:0] host_tx_data,
  input wire        host_tx_valid,
  input wire        host_tx_ready,
  input wire        core_clk,
  input wire        rst_n,
  input wire        sweep_trig,
  input wire        irq,
  input wire        scan_en,
  input wire        test_mode,
  input wire [1:0]  scan_in,
  input wire [1:0]  scan_out
);

  // ===========================================================================
  // Mutated design on the bench's inputs
  // ===========================================================================

  wire        mutant_host_rx_ready;
  wire [15:0] mutant_host_tx_data;
  wire        mutant_host_tx_valid;
  wire        mutant_irq;
  wire [1:0]  mutant_scan_out;

  survivor_mutant mutant (
    .adc_clk       (adc_clk),
    .adc_data      (adc_data),
    .adc_ovr       (adc_ovr),
    .host_clk      (host_clk),
    .host_rx_data  (host_rx_data),
    .host_rx_valid (host_rx_valid),
    .host_rx_ready (mutant_host_rx_ready),
    .host_tx_data  (mutant_host_tx_data),
    .host_tx_valid (mutant_host_tx_valid),
    .host_tx_ready (host_tx_ready),
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .sweep_trig    (sweep_trig),
    .irq           (mutant_irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (mutant_scan_out)
  );

  // ===========================================================================
  // Comparison at every falling edge
  // ===========================================================================

  localparam int OUTPUTS = 5;
  localparam string NAMES [OUTPUTS] = '{"host_rx_ready", "host_tx_data", "host_tx_valid", "irq", "scan_out"};

  longint  samples  = 0;
  longint  differed = 0;
  longint  output_differed [OUTPUTS] = '{default: 0};
  realtime first_time = 0.0;
  string   first_outputs = "";

  // Data lines are compared whatever their valid flag, and an unknown value
  // differs from a known one.
  task automatic compare();
    logic [OUTPUTS-1:0] miss;
    miss[0] = mutant_host_rx_ready !== host_rx_ready;
    miss[1] = mutant_host_tx_data  !== host_tx_data;
    miss[2] = mutant_host_tx_valid !== host_tx_valid;
    miss[3] = mutant_irq           !== irq;
    miss[4] = mutant_scan_out      !== scan_out;
    samples++;
    if (miss != '0) begin
      if (differed == 0) begin
        first_time = $realtime;
        for (int i = 0; i < OUTPUTS; i++)
          if (miss[i])
            first_outputs = {first_outputs, (first_outputs == "") ? "" : ",", NAMES[i]};
      end
      differed++;
      for (int i = 0; i < OUTPUTS; i++)
        if (miss[i])
          output_differed[i]++;
    end
  endtask

  always @(negedge core_clk) compare();
  always @(negedge adc_clk)  compare();
  always @(negedge host_clk) compare();

  // ===========================================================================
  // Result
  // ===========================================================================

  // The mutant that the mutated design switched on is read back from its own
  // selection, so that a plusarg that did not reach it cannot pass as a
  // comparison of that mutant.
  final begin
    $display("COMPARE selection %0d on %0d of %0d", mutant.signoff_select.number,
             $countones(mutant.signoff_select.on), $bits(mutant.signoff_select.on));
    $display("COMPARE samples %0d differed %0d", samples, differed);
    for (int i = 0; i < OUTPUTS; i++)
      $display("COMPARE output %s %0d", NAMES[i], output_differed[i]);
    if (differed != 0)
      $display("COMPARE first %0.3f ns %s", first_time, first_outputs);
  end

endmodule

bind badlands_tb survivor_shadow u_survivor_shadow (.*);
