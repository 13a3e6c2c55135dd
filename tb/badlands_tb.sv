`timescale 1ns/1ps
// -----------------------------------------------------------------------------
// badlands_tb.sv : self-checking chip testbench, one run per +test
// -----------------------------------------------------------------------------

// =============================================================================
// Clock gate monitor
// =============================================================================

// Gated clock pulses, counted by the monitor of tb/gate_watch.sv where the
// gate monitor bench binds it into every clock gate cell.
package gate_log;
  localparam int FRONTEND  = 0;
  localparam int BUTTERFLY = 1;
  localparam int ACCUM     = 2;
  localparam int GATES     = 3;
  int unsigned pulses [GATES] = '{default: 0};
  int          cells  [GATES] = '{default: 0};
endpackage


// =============================================================================
// Testbench
// =============================================================================

module badlands_tb;

  // ===========================================================================
  // Register map
  // ===========================================================================

  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_CONTROL      = 8'h01;
  localparam logic [7:0] REG_SOFT_RESET   = 8'h02;
  localparam logic [7:0] REG_STATUS       = 8'h03;
  localparam logic [7:0] REG_CHIRP_START  = 8'h04;
  localparam logic [7:0] REG_CHIRP_RATE   = 8'h05;
  localparam logic [7:0] REG_KEPT_START   = 8'h06;
  localparam logic [7:0] REG_ROW_SHIFT    = 8'h07;
  localparam logic [7:0] REG_SWEEP_COUNT  = 8'h08;
  localparam logic [7:0] REG_LOOP_CONFIG  = 8'h09;
  localparam logic [7:0] REG_RAMP_GAIN    = 8'h0A;
  localparam logic [7:0] REG_LOOP_PHASE   = 8'h0B;
  localparam logic [7:0] REG_LOOP_DELAY   = 8'h0C;
  localparam logic [7:0] REG_POSITION     = 8'h0D;
  localparam logic [7:0] REG_PEAK         = 8'h0E;
  localparam logic [7:0] REG_BLOCK_CYCLES = 8'h0F;
  localparam logic [7:0] REG_ACC_LATENCY  = 8'h10;
  localparam logic [7:0] REG_BANK_LATENCY = 8'h11;

  localparam logic [31:0] ID_VALUE        = 32'hBADC5001;

  localparam int ST_ARMED        = 0;
  localparam int ST_RUNNING      = 1;
  localparam int ST_DONE         = 2;
  localparam int ST_SATURATED    = 3;
  localparam int ST_OVERRANGE    = 4;
  localparam int ST_ADC_OVERFLOW = 5;
  localparam int ST_PACKET_ERROR = 6;
  localparam logic [31:0] STICKY = 32'h0000005C;

  localparam int SOFT_ADC      = 1;
  localparam int SOFT_DATAPATH = 2;
  localparam int SOFT_LINK     = 4;

  localparam int PLANE_CELLS   = 8192;
  localparam int BLOCK_SAMPLES = 2048;          // ADC samples per block of 512
  localparam int CYCLES_LIMIT  = 3000;
  localparam int LATENCY_FIXED = 20;
  localparam int BANK_FIXED    = 4;
  localparam real RESET_NS     = 200.0;

  // ===========================================================================
  // Clocks
  // ===========================================================================

  real core_period = 9.7;
  real adc_period  = 15.625;
  real host_period = 40.0;
  real core_phase  = 1.3;
  real adc_phase   = 4.1;
  real host_phase  = 17.9;
  bit  core_run    = 1'b1;
  bit  adc_run     = 1'b1;

  logic core_clk = 1'b0;
  logic adc_clk  = 1'b0;
  logic host_clk = 1'b0;

  // The period plusarg arrives last and wins over the default.
  // In test mode every domain runs from the core clock pad at 25 MHz, and
  // the bench keeps its ADC and host timing on the same edges.
  initial begin : core_clock
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core_clk period %0.3f ns", core_period);
    if ($test$plusargs("test=testmode")) begin
      core_period = 40.0;
      adc_period  = 40.0;
      host_period = 40.0;
      core_phase  = 17.9;
      adc_phase   = 17.9;
      host_phase  = 17.9;
    end
    #(core_phase);
    forever begin
      #(core_period / 2.0);
      if (core_clk)
        core_clk = 1'b0;
      else if (core_run)
        core_clk = 1'b1;
    end
  end

  initial begin : adc_clock
    #(0.001);
    #(adc_phase - 0.001);
    forever begin
      #(adc_period / 2.0);
      if (adc_clk)
        adc_clk = 1'b0;
      else if (adc_run)
        adc_clk = 1'b1;
    end
  end

  initial begin : host_clock
    #(0.001);
    #(host_phase - 0.001);
    forever begin
      #(host_period / 2.0);
      host_clk = ~host_clk;
    end
  end

  // ===========================================================================
  // Chip
  // ===========================================================================

  logic [13:0] adc_data      = '0;
  logic        adc_ovr       = 1'b0;
  logic [7:0]  host_rx_data  = '0;
  logic        host_rx_valid = 1'b0;
  wire         host_rx_ready;
  wire  [15:0] host_tx_data;
  wire         host_tx_valid;
  logic        host_tx_ready = 1'b0;
  logic        rst_n         = 1'b1;
  logic        sweep_trig    = 1'b0;
  wire         irq;
  logic        scan_en       = 1'b0;
  logic        test_mode     = 1'b0;
  logic [1:0]  scan_in       = 2'b00;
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
    .sweep_trig    (sweep_trig),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ===========================================================================
  // Verdict
  // ===========================================================================

  int  errors     = 0;
  int  max_errors = 4;
  real watchdog_us = 3000.0;

  task automatic fail(input string reason);
    errors = errors + 1;
    $display("BENCH FAIL %s (at %0.1f ns)", reason, $realtime);
    if (errors >= max_errors)
      $fatal(1, "BENCH FAIL run stopped after %0d failures", errors);
  endtask

  task automatic note(input string text);
    $display("%0.1f ns: %s", $realtime, text);
  endtask

  initial begin : watchdog
    #1;
    #(watchdog_us * 1000.0);
    $fatal(1, "BENCH FAIL watchdog: the run did not end within %0.0f us", watchdog_us);
  end

  // ===========================================================================
  // Clock gate windows
  // ===========================================================================

  // A gate counts as open in a core cycle when its monitor saw a gated pulse
  // since the previous falling edge of core_clk.
  int unsigned gate_seen    [gate_log::GATES] = '{default: 0};
  int          window_open  [gate_log::GATES] = '{default: 0};
  int          window_quiet [gate_log::GATES] = '{default: 0};
  int          window_burst [gate_log::GATES] = '{default: 0};
  int          quiet_run    [gate_log::GATES] = '{default: 0};
  int          open_run     [gate_log::GATES] = '{default: 0};
  int          window_cycles = 0;
  bit          window_on     = 1'b0;

  always @(negedge core_clk) begin : gate_sampler
    for (int g = 0; g < gate_log::GATES; g++) begin
      if (window_on) begin
        if (gate_log::pulses[g] != gate_seen[g]) begin
          window_open[g] = window_open[g] + 1;
          quiet_run[g] = 0;
          open_run[g] = open_run[g] + 1;
          if (open_run[g] > window_burst[g])
            window_burst[g] = open_run[g];
        end else begin
          open_run[g] = 0;
          quiet_run[g] = quiet_run[g] + 1;
          if (quiet_run[g] > window_quiet[g])
            window_quiet[g] = quiet_run[g];
        end
      end
      gate_seen[g] = gate_log::pulses[g];
    end
    if (window_on)
      window_cycles = window_cycles + 1;
  end

  function automatic string gate_name(input int gate);
    case (gate)
      gate_log::FRONTEND:  return "front-end";
      gate_log::BUTTERFLY: return "butterfly";
      default:             return "crossbar";
    endcase
  endfunction

  // Only the gate monitor bench binds the monitor, since the chip bench
  // stays at the ports, and the gate-level runs flatten the netlist into the
  // cells' logic, which leaves no gate cell to bind to. Without a monitor
  // the windows are not judged, and the run says so. Where any gate cell is
  // found, all three must be.
  bit gates_seen = 1'b0;

  task automatic check_gate_cells();
    int found;
    found = 0;
    for (int g = 0; g < gate_log::GATES; g++)
      found = found + gate_log::cells[g];
    if (found == 0) begin
      note("clock gate monitor: no clock gate cell in this view of the design, gate windows not judged");
      return;
    end
    gates_seen = 1'b1;
    for (int g = 0; g < gate_log::GATES; g++)
      if (gate_log::cells[g] != 1)
        fail($sformatf("%s clock gate: %0d cells found by the monitor, expected 1", gate_name(g),
                       gate_log::cells[g]));
  endtask

  // Open and closed cycles of every gate over the next core cycles.
  task automatic gate_window(input int cycles);
    @(posedge core_clk);
    #(1.0);
    for (int g = 0; g < gate_log::GATES; g++) begin
      window_open[g]  = 0;
      window_quiet[g] = 0;
      window_burst[g] = 0;
      quiet_run[g]    = 0;
      open_run[g]     = 0;
    end
    window_cycles = 0;
    window_on = 1'b1;
    wait (window_cycles == cycles);
    window_on = 1'b0;
  endtask

  task automatic expect_gates_closed(input int cycles, input string when);
    gate_window(cycles);
    if (!gates_seen)
      return;
    for (int g = 0; g < gate_log::GATES; g++)
      if (window_open[g] != 0)
        fail($sformatf("%s: %s clock gate open in %0d of %0d idle cycles", when, gate_name(g),
                       window_open[g], cycles));
  endtask

  // ===========================================================================
  // Host link driver and monitor
  // ===========================================================================

  localparam int LINK_SIZE = 65536;

  logic [7:0]  rx_bytes [0:LINK_SIZE-1];
  logic [15:0] tx_words [0:LINK_SIZE-1];
  int  rx_put   = 0;             // bytes queued by the sequence
  int  rx_sent  = 0;             // bytes taken by the chip
  int  tx_got   = 0;             // words taken from the chip
  int  tx_used  = 0;             // words consumed by the sequence
  int  rx_gap_percent   = 0;
  int  tx_stall_percent = 0;
  bit  tx_hold          = 1'b0;
  bit  link_exempt      = 1'b1;  // a reset may drop the held outbound word
  bit  link_checked     = 1'b0;  // outputs judged once the first reset has acted
  int  ready_low_run    = 0;
  int  ready_low_longest = 0;
  real rst_fall_time    = 0.0;
  real flush_time       = -1.0;
  real host_drive_ns    = 12.0;
  int  word_timeout     = 5000;  // host cycles without a response word

  logic        tx_pending      = 1'b0;
  logic [15:0] tx_pending_data = '0;

  // The outputs are read 1 ps before each rising edge, which gives the values
  // that the edge samples in any simulator's ordering of that time step.
  // Transfers are booked at the edge and the inputs change 12 ns after it.
  event host_tick;
  logic seen_rx_ready = 1'b0;
  logic seen_tx_valid = 1'b0;

  initial begin : host_link_driver
    logic rx_take;
    logic tx_take;
    logic [15:0] tx_data;
    rx_take = 1'b0;
    tx_take = 1'b0;
    @(posedge host_clk);
    forever begin
      #(host_drive_ns);
      if (!host_rx_valid || rx_take) begin
        if (rx_sent != rx_put && !(rx_gap_percent > 0 && $urandom_range(99) < rx_gap_percent)) begin
          host_rx_valid = 1'b1;
          host_rx_data  = rx_bytes[rx_sent % LINK_SIZE];
        end else begin
          host_rx_valid = 1'b0;
          host_rx_data  = 8'($urandom);
        end
      end
      host_tx_ready = !tx_hold && !(tx_stall_percent > 0 && $urandom_range(99) < tx_stall_percent);

      #(host_period - host_drive_ns - 0.001);
      seen_rx_ready = host_rx_ready;
      seen_tx_valid = host_tx_valid;
      tx_data = host_tx_data;
      rx_take = host_rx_valid && host_rx_ready;
      tx_take = host_tx_valid && host_tx_ready;

      // Data words may be unknown in a four-state simulator where a dump
      // reads a cell that was never written, so only the handshake is judged.
      if (link_checked) begin
        if ($isunknown({seen_rx_ready, seen_tx_valid}))
          fail("host_rx_ready or host_tx_valid unknown");
        if (tx_pending && !link_exempt && (!seen_tx_valid || tx_data !== tx_pending_data))
          fail($sformatf("outbound word %04h dropped or changed before its transfer", tx_pending_data));
        if (!rst_n && ($realtime - rst_fall_time) > 1.0 && (seen_rx_ready || seen_tx_valid))
          fail("host link handshake active while rst_n is low");
      end
      tx_pending      = seen_tx_valid && !host_tx_ready;
      tx_pending_data = tx_data;
      if (seen_rx_ready !== 1'b0) begin
        ready_low_run = 0;
      end else begin
        ready_low_run = ready_low_run + 1;
        if (ready_low_run > ready_low_longest)
          ready_low_longest = ready_low_run;
      end

      // A transfer in the same time step as a flush belongs to the traffic
      // that the flush dropped.
      #(0.001);
      if (rx_take) begin
        rx_sent = rx_sent + 1;
        if (rx_sent > rx_put)
          rx_put = rx_sent;
      end
      if (tx_take) begin
        tx_words[tx_got % LINK_SIZE] = tx_data;
        tx_got = tx_got + 1;
        if ($realtime - flush_time < 0.01)
          tx_used = tx_got;
      end
      -> host_tick;
    end
  end

  // Packets

  task automatic queue_byte(input logic [7:0] value);
    rx_bytes[rx_put % LINK_SIZE] = value;
    rx_put = rx_put + 1;
  endtask

  task automatic queue_word32(input logic [31:0] value);
    queue_byte(value[7:0]);
    queue_byte(value[15:8]);
    queue_byte(value[23:16]);
    queue_byte(value[31:24]);
  endtask

  task automatic send_write(input logic [7:0] address, input logic [31:0] data);
    queue_byte(8'h57);
    queue_byte(address);
    queue_word32(data);
  endtask

  task automatic send_read(input logic [7:0] address);
    queue_byte(8'h52);
    queue_byte(address);
  endtask

  task automatic send_dump(input int first, input int count, input logic [2:0] high_bits);
    queue_byte(8'h44);
    queue_byte(first[7:0]);
    queue_byte({high_bits, first[12:8]});
    queue_byte(count[7:0]);
    queue_byte(count[15:8]);
  endtask

  task automatic send_load(input int plane_cell, input logic [31:0] value_i, input logic [31:0] value_q,
                           input logic [2:0] high_bits);
    queue_byte(8'h4C);
    queue_byte(plane_cell[7:0]);
    queue_byte({high_bits, plane_cell[12:8]});
    queue_word32(value_i);
    queue_word32(value_q);
  endtask

  task automatic wait_sent();
    int waited;
    waited = 0;
    while (rx_sent != rx_put) begin
      @(host_tick);
      waited = waited + 1;
      if (waited > word_timeout) begin
        fail($sformatf("inbound bytes not taken (%0d of %0d)", rx_sent, rx_put));
        return;
      end
    end
  endtask

  task automatic next_word(output logic [15:0] word);
    int waited;
    waited = 0;
    while (tx_used == tx_got) begin
      @(host_tick);
      waited = waited + 1;
      if (waited > word_timeout) begin
        $fatal(1, "BENCH FAIL no response word from the chip");
      end
    end
    word = tx_words[tx_used % LINK_SIZE];
    tx_used = tx_used + 1;
  endtask

  task automatic expect_header(input logic [15:0] header);
    logic [15:0] word;
    next_word(word);
    if (word !== header)
      fail($sformatf("response header %04h, expected %04h", word, header));
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [31:0] value);
    logic [15:0] low;
    logic [15:0] high;
    send_read(address);
    expect_header(16'h5200 | 16'(address));
    next_word(low);
    next_word(high);
    value = {high, low};
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    logic [31:0] value;
    read_reg(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %02h reads %08h, expected %08h (mask %08h)",
                     what, address, value, expected, mask));
  endtask

  // Drop queued bytes and words when a reset cuts the link.
  task automatic link_flush();
    flush_time = $realtime;
    rx_put = rx_sent;
    host_rx_valid = 1'b0;
    tx_used = tx_got;
  endtask

  // ===========================================================================
  // Register shadow
  // ===========================================================================

  logic [31:0] shadow [0:17];

  task automatic shadow_reset();
    for (int a = 0; a < 18; a++)
      shadow[a] = 32'h0;
    shadow[REG_ID]          = ID_VALUE;
    shadow[REG_SWEEP_COUNT] = 32'd1;
  endtask

  function automatic logic [31:0] stored_value(input logic [7:0] address, input logic [31:0] data);
    case (address)
      REG_CONTROL:     return {29'b0, data[2:1], 1'b0};
      REG_CHIRP_START: return data;
      REG_CHIRP_RATE:  return data;
      REG_KEPT_START:  return (data[8:0] > 9'd384) ? 32'd384 : {23'b0, data[8:0]};
      REG_ROW_SHIFT:   return (data[2:0] > 3'd4) ? 32'd4 : {29'b0, data[2:0]};
      REG_SWEEP_COUNT: return (data[15:0] == 16'd0) ? 32'd1 : {16'b0, data[15:0]};
      REG_LOOP_CONFIG: return {14'b0, data[17:0]};
      REG_RAMP_GAIN:   return {16'b0, data[15:0]};
      default:         return 32'h0;
    endcase
  endfunction

  function automatic bit is_config(input logic [7:0] address);
    return address == REG_CONTROL || (address >= REG_CHIRP_START && address <= REG_RAMP_GAIN);
  endfunction

  task automatic write_reg(input logic [7:0] address, input logic [31:0] data);
    send_write(address, data);
    if (is_config(address))
      shadow[address] = stored_value(address, data);
  endtask

  task automatic check_config(input string when);
    expect_reg(REG_ID, ID_VALUE, 32'hFFFFFFFF, when);
    expect_reg(REG_CONTROL, shadow[REG_CONTROL], 32'hFFFFFFFF, when);
    for (int a = REG_CHIRP_START; a <= REG_RAMP_GAIN; a++)
      expect_reg(8'(a), shadow[a], 32'hFFFFFFFF, when);
  endtask

  task automatic check_measurements_clear(input string when);
    for (int a = REG_LOOP_PHASE; a <= REG_BANK_LATENCY; a++)
      expect_reg(8'(a), 32'h0, 32'hFFFFFFFF, when);
  endtask

  // ===========================================================================
  // ADC driver
  // ===========================================================================

  localparam int ADC_DEPTH = 524288;

  logic [15:0] adc_mem  [0:ADC_DEPTH-1];
  logic [31:0] trig_mem [0:255];
  bit          writes_pending [0:255];
  int          adc_count    = 0;
  int          trig_count   = 0;
  int          adc_index    = 0;
  int          trig_next    = 0;
  int          trig_left    = 0;
  bit          adc_play     = 1'b0;
  logic [14:0] adc_idle     = '0;
  real         adc_drive_ns = 3.0;
  logic        trig_level   = 1'b0;
  bit          trig_late    = 1'b0;

  always @(posedge adc_clk) begin : adc_drive
    int gap;
    #(adc_drive_ns);
    if (trig_left > 0) begin
      trig_left = trig_left - 1;
      if (trig_left == 0)
        trig_level = 1'b0;
    end
    if (adc_play && adc_index < adc_count) begin
      // The trigger rises before the edge that captures sample idx-1, so that
      // the sample captured one edge later (idx) carries the sweep-start mark.
      if (trig_next < trig_count && adc_index + 1 == int'(trig_mem[trig_next])) begin
        if (trig_level)
          fail($sformatf("trigger %0d comes too soon after the previous one", trig_next));
        if (writes_pending[trig_next])
          fail($sformatf("register writes of sweep %0d not finished before its trigger", trig_next));
        gap = (trig_next + 1 < trig_count) ? int'(trig_mem[trig_next + 1]) - int'(trig_mem[trig_next]) : 64;
        trig_left = (gap >= 8) ? 4 : gap / 2;
        trig_level = 1'b1;
        trig_late  = trig_next[0];
        trig_next = trig_next + 1;
      end
      {adc_ovr, adc_data} = adc_mem[adc_index][14:0];
      adc_index = adc_index + 1;
    end else begin
      {adc_ovr, adc_data} = adc_idle;
    end
    if (!trig_late)
      sweep_trig = trig_level;
  end

  // Odd-numbered triggers of a case rise and fall 3 ns after the falling
  // edge instead, in the second half of the ADC period. The same rising edge
  // captures them, so the mark must fall on the same sample, while a trigger
  // taken on the falling edge would mark the next one.
  always @(negedge adc_clk) begin : trig_drive_late
    #(adc_drive_ns);
    if (trig_late)
      sweep_trig = trig_level;
  end

  task automatic adc_wait_edges(input int count);
    repeat (count) @(posedge adc_clk);
  endtask

  task automatic core_wait(input int count);
    repeat (count) @(posedge core_clk);
    #(1.0);
  endtask

  task automatic host_wait(input int count);
    repeat (count) @(host_tick);
  endtask

  // Stop and restart the forwarded ADC clock at a low phase.
  task automatic adc_clock_stop();
    if (!adc_run)
      return;
    adc_wait_edges(16);
    @(negedge adc_clk);
    adc_run = 1'b0;
  endtask

  task automatic adc_clock_start();
    adc_run = 1'b1;
    adc_wait_edges(4);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  task automatic reset_assert();
    rst_n = 1'b0;
    rst_fall_time = $realtime;
    link_exempt = 1'b1;
    link_flush();
  endtask

  task automatic reset_release();
    rst_n = 1'b1;
    shadow_reset();
  endtask

  // Full chip reset of the minimum length, then a first access that is
  // presented before the release so that it meets the first ready cycle.
  task automatic chip_reset();
    logic [31:0] value;
    reset_assert();
    #(RESET_NS / 2.0);
    send_read(REG_ID);
    #(RESET_NS / 2.0);
    reset_release();
    expect_header(16'h5200);
    begin
      logic [15:0] low;
      logic [15:0] high;
      next_word(low);
      next_word(high);
      value = {high, low};
    end
    if (value !== ID_VALUE)
      fail($sformatf("first read after rst_n returned %08h", value));
    link_exempt = 1'b0;
  endtask

  // A soft reset write followed by a read in the same stream: the read runs
  // after the reset has ended.
  task automatic soft_reset(input int which);
    send_write(REG_SOFT_RESET, which);
    if (which & SOFT_LINK) begin
      link_soft_reset_access();
    end
  endtask

  // A link reset shows as host_rx_ready and host_tx_valid both low for
  // several edges. A full inbound FIFO lowers ready alone, with a response
  // still offered.
  task automatic wait_link_reset(output bit seen);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    seen = 1'b0;
    while (quiet < 3) begin
      @(host_tick);
      quiet = (seen_rx_ready === 1'b0 && seen_tx_valid === 1'b0) ? quiet + 1 : 0;
      waited = waited + 1;
      if (waited > 400) begin
        fail("the link reset never held the host link");
        return;
      end
    end
    seen = 1'b1;
  endtask

  // After a link reset write the next packet is held at the link until the
  // reset shows, so that its first byte meets the first ready cycle after it.
  task automatic link_soft_reset_access();
    bit seen;
    logic [31:0] value;
    link_exempt = 1'b1;
    wait_sent();
    wait_link_reset(seen);
    if (!seen)
      return;
    tx_used = tx_got;
    ready_low_longest = 0;
    read_reg(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("first read after the link reset returned %08h", value));
    if (ready_low_longest < 7)
      fail($sformatf("link reset held host_rx_ready low for only %0d host cycles", ready_low_longest));
    host_wait(2);
    link_exempt = 1'b0;
  endtask

  // ===========================================================================
  // Case files
  // ===========================================================================

  logic [31:0]  meta        [0:7];
  logic [47:0]  reg_mem     [0:1023];
  logic [79:0]  preload_mem [0:PLANE_CELLS-1];
  logic [79:0]  expect_mem  [0:PLANE_CELLS-1];
  logic [127:0] block_mem   [0:4095];
  int  reg_count, expect_count, block_count, preload_count, settle_cycles;
  string case_name;

  logic [31:0] seen_i [0:PLANE_CELLS-1];
  logic [31:0] seen_q [0:PLANE_CELLS-1];

  function automatic bit file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(input string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    case_name = name;
    if (!file_exists({dir, "meta.hex"})) begin
      $fatal(1, {"BENCH FAIL case files missing: ", dir});
    end
    for (int i = 0; i < 8; i++)
      meta[i] = 32'h0;
    $readmemh({dir, "meta.hex"}, meta);
    adc_count     = int'(meta[0]);
    trig_count    = int'(meta[1]);
    reg_count     = int'(meta[2]);
    expect_count  = int'(meta[3]);
    block_count   = int'(meta[4]);
    preload_count = int'(meta[5]);
    settle_cycles = int'(meta[6]);
    if (adc_count > ADC_DEPTH || trig_count > 255 || reg_count > 1024 || expect_count > PLANE_CELLS ||
        block_count > 4096 || preload_count > PLANE_CELLS) begin
      $fatal(1, {"BENCH FAIL case too large for the testbench: ", name});
    end
    $readmemh({dir, "adc.hex"}, adc_mem);
    if (trig_count > 0)
      $readmemh({dir, "trig.hex"}, trig_mem);
    if (reg_count > 0)
      $readmemh({dir, "regs.hex"}, reg_mem);
    if (preload_count > 0)
      $readmemh({dir, "preload.hex"}, preload_mem);
    if (expect_count > 0)
      $readmemh({dir, "expect.hex"}, expect_mem);
    if (block_count > 0)
      $readmemh({dir, "blocks.hex"}, block_mem);
    for (int t = 0; t < trig_count; t++)
      if (trig_mem[t] < 2 || (t > 0 && trig_mem[t] < trig_mem[t-1] + 4)) begin
        $fatal(1, "BENCH FAIL case %s: trigger %0d at sample %0d cannot be driven", name, t, trig_mem[t]);
      end
    note($sformatf("case %s: %0d samples, %0d triggers, %0d writes, %0d cells, %0d blocks, %0d preloads",
                   name, adc_count, trig_count, reg_count, expect_count, block_count, preload_count));
  endtask

  // Values that the case's writes leave in a register (the last one wins).
  function automatic logic [31:0] case_register(input logic [7:0] address);
    logic [31:0] value;
    value = shadow[address];
    for (int w = 0; w < reg_count; w++)
      if (reg_mem[w][39:32] == address)
        value = stored_value(address, reg_mem[w][31:0]);
    return value;
  endfunction

  // ===========================================================================
  // Plane access
  // ===========================================================================

  task automatic dump_cells(input int first, input int count);
    logic [15:0] w0;
    logic [15:0] w1;
    logic [15:0] w2;
    logic [15:0] w3;
    int plane_cell;
    send_dump(first, count, 3'b000);
    expect_header(16'h4400);
    for (int n = 0; n < count; n++) begin
      next_word(w0);
      next_word(w1);
      next_word(w2);
      next_word(w3);
      plane_cell = (first + n) % PLANE_CELLS;
      seen_i[plane_cell] = {w1, w0};
      seen_q[plane_cell] = {w3, w2};
    end
  endtask

  task automatic load_cell(input int plane_cell, input logic [31:0] value_i, input logic [31:0] value_q);
    send_load(plane_cell, value_i, value_q, 3'b000);
  endtask

  // Dumps every expected cell, in runs of consecutive cells, and compares.
  task automatic check_plane(input string what);
    int first;
    int count;
    int plane_cell;
    int wrong;
    wrong = 0;
    first = 0;
    while (first < expect_count) begin
      count = 1;
      while (first + count < expect_count &&
             int'(expect_mem[first + count][79:64]) == int'(expect_mem[first][79:64]) + count)
        count = count + 1;
      dump_cells(int'(expect_mem[first][79:64]), count);
      for (int n = first; n < first + count; n++) begin
        plane_cell = int'(expect_mem[n][79:64]);
        if (seen_i[plane_cell] !== expect_mem[n][63:32] || seen_q[plane_cell] !== expect_mem[n][31:0]) begin
          if (wrong < 8)
            $display("  cell %0d (f %0d, d %0d): I %08h Q %08h, expected I %08h Q %08h", plane_cell, plane_cell / 128,
                     plane_cell % 128, seen_i[plane_cell], seen_q[plane_cell], expect_mem[n][63:32], expect_mem[n][31:0]);
          wrong = wrong + 1;
        end
      end
      first = first + count;
    end
    if (wrong > 0)
      fail($sformatf("%s: %0d of %0d plane cells differ from the model", what, wrong, expect_count));
    else
      note($sformatf("%s: %0d plane cells match the model", what, expect_count));
  endtask

  // ===========================================================================
  // Case runs
  // ===========================================================================

  logic [39:0] pre_arm [0:7];      // {address, data} written just before the arming write
  int  pre_arm_count   = 0;
  real play_delay_us   = 0.0;      // idle ADC time between the arm and the stream
  bit  case_saturates  = 1'b0;
  bit  case_background = 1'b0;     // the sequence does other work while the case plays
  bit  adc_stop_at_end = 1'b0;     // adc_clk stops right after the last sample

  task automatic preload_plane();
    for (int p = 0; p < preload_count; p++)
      load_cell(int'(preload_mem[p][79:64]), preload_mem[p][63:32], preload_mem[p][31:0]);
  endtask

  task automatic arm_case();
    int last;
    logic [31:0] status;
    last = -1;
    for (int w = 0; w < reg_count; w++)
      if (reg_mem[w][47:40] == 8'd0)
        last = w;
    if (last < 0 || reg_mem[last][39:32] != REG_CONTROL || !reg_mem[last][0]) begin
      $fatal(1, {"BENCH FAIL case ", case_name, ": sweep 0 does not end with an arming write"});
    end

    write_reg(REG_STATUS, STICKY);
    preload_plane();
    for (int w = 0; w < last; w++)
      if (reg_mem[w][47:40] == 8'd0)
        write_reg(reg_mem[w][39:32], reg_mem[w][31:0]);
    for (int e = 0; e < pre_arm_count; e++)
      write_reg(pre_arm[e][39:32], pre_arm[e][31:0]);
    write_reg(REG_CONTROL, reg_mem[last][31:0]);
    read_reg(REG_STATUS, status);
    if (status[ST_ARMED] !== 1'b1 || status[ST_RUNNING] !== 1'b0 || status[ST_DONE] !== 1'b0)
      fail($sformatf("case %s: STATUS %08h after the arm", case_name, status));
    if (irq !== 1'b0)
      fail("irq high after the arm");

    for (int t = 0; t < 256; t++)
      writes_pending[t] = 1'b0;
    for (int w = 0; w < reg_count; w++)
      if (reg_mem[w][47:40] != 8'd0)
        writes_pending[reg_mem[w][47:40]] = 1'b1;
  endtask

  task automatic play_case();
    if (play_delay_us > 0.0)
      #(play_delay_us * 1000.0);
    adc_clock_start();
    @(posedge adc_clk);
    adc_index = 0;
    trig_next = 0;
    adc_play  = 1'b1;
    if (!case_background)
      finish_case_stream();
  endtask

  // Writes of sweep k go out once sweep k-1 has started.
  task automatic finish_case_stream();
    for (int k = 1; k < trig_count; k++)
      if (writes_pending[k]) begin
        wait (adc_index >= int'(trig_mem[k-1]) + 64);
        for (int w = 0; w < reg_count; w++)
          if (int'(reg_mem[w][47:40]) == k)
            write_reg(reg_mem[w][39:32], reg_mem[w][31:0]);
        wait_sent();
        host_wait(4);
        writes_pending[k] = 1'b0;
      end
    wait (adc_index >= adc_count);
    if (adc_stop_at_end) begin
      @(posedge adc_clk);
      @(negedge adc_clk);
      adc_run = 1'b0;
    end
    core_wait(settle_cycles);
    adc_play = 1'b0;
    adc_clock_stop();
  endtask

  // Loop registers against the model's block log.
  task automatic check_block_log();
    logic [127:0] last;
    logic [31:0]  ramp_gain;
    logic [15:0]  rho;
    int  tau_before;
    int  shift;
    int  fraction;
    longint product;
    int  first_block;
    if (block_count == 0)
      return;
    last = block_mem[block_count - 1];
    expect_reg(REG_POSITION, {last[111:96], last[127:112]}, 32'hFFFFFFFF, "POSITION after the case");
    expect_reg(REG_PEAK, {last[63:48], 9'b0, last[70:64]}, 32'hFFFFFFFF, "PEAK of the last block");
    expect_reg(REG_LOOP_PHASE, {last[31:16], last[47:32]}, 32'hFFFFFFFF, "LOOP_PHASE after the last block");

    // rho of the last sweep follows from tau at the swap of its block 0
    first_block = block_count - 1;
    while (first_block > 0 && block_mem[first_block][111:96] != 16'd0)
      first_block = first_block - 1;
    tau_before = (first_block > 0) ? int'(signed'(block_mem[first_block - 1][15:0])) : 0;
    shift      = -((tau_before + 128) >>> 8);
    fraction   = tau_before + 256 * shift;
    ramp_gain  = case_register(REG_RAMP_GAIN);
    product    = longint'(fraction) * longint'(signed'(ramp_gain[15:0]));
    rho        = 16'(product >>> 8);
    expect_reg(REG_LOOP_DELAY, {rho, last[15:0]}, 32'hFFFFFFFF, "LOOP_DELAY after the last block");
  endtask

  task automatic check_measurements();
    logic [31:0] cycles;
    logic [31:0] latency;
    read_reg(REG_BLOCK_CYCLES, cycles);
    read_reg(REG_ACC_LATENCY, latency);
    $display("FIGURE block_cycles_max %0d", cycles[31:16]);
    $display("FIGURE accumulate_latency_max %0d", latency[15:8]);
    if (block_count > 0) begin
      if (cycles[31:16] == 16'd0 || cycles[31:16] > CYCLES_LIMIT || cycles[15:0] > cycles[31:16] ||
          cycles[15:0] == 16'd0)
        fail($sformatf("BLOCK_CYCLES %08h: the maximum must lie in 1 to %0d", cycles, CYCLES_LIMIT));
      if (latency !== {16'h0, 8'(LATENCY_FIXED), 8'(LATENCY_FIXED)})
        fail($sformatf("ACC_LATENCY %08h, expected %0d last and maximum", latency, LATENCY_FIXED));
    end
  endtask

  // Before the dump every bank must show 4 once a block has added to the
  // plane, since an add reads every bank. Otherwise a bank may still read 0.
  task automatic check_bank_latency(input bit all_read);
    logic [31:0] value;
    for (int b = 0; b < block_count; b++)
      if (block_mem[b][83] && !block_mem[b][82])
        all_read = 1'b1;
    read_reg(REG_BANK_LATENCY, value);
    for (int b = 0; b < 8; b++) begin
      if (all_read)
        $display("bank %0d read latency %0d cycles", b, value[4*b +: 4]);
      if (value[4*b +: 4] != 4'(BANK_FIXED) && (all_read || value[4*b +: 4] != 4'd0))
        fail($sformatf("bank %0d read latency %0d, expected %0d", b, value[4*b +: 4], BANK_FIXED));
    end
    if (all_read) begin
      int highest;
      highest = 0;
      for (int b = 0; b < 8; b++)
        if (int'(value[4*b +: 4]) > highest)
          highest = int'(value[4*b +: 4]);
      $display("FIGURE bank_latency_max %0d", highest);
    end
  endtask

  task automatic check_case_status();
    logic [31:0] status;
    logic [31:0] control;
    logic [31:0] sweeps;
    bit ends;
    bit overrange;
    control = case_register(REG_CONTROL);
    sweeps  = case_register(REG_SWEEP_COUNT);
    ends    = trig_count > int'(sweeps);
    overrange = 1'b0;
    for (int i = 0; i < adc_count; i++)
      overrange = overrange | adc_mem[i][14];

    read_reg(REG_STATUS, status);
    if (status[ST_DONE] !== ends || status[ST_ARMED] !== !ends || (ends && status[ST_RUNNING] !== 1'b0))
      fail($sformatf("case %s: STATUS %08h, integration %s expected", case_name, status,
                     ends ? "ended" : "still armed"));
    if (status[ST_SATURATED] !== case_saturates)
      fail($sformatf("case %s: SATURATED is %b, expected %b", case_name, status[ST_SATURATED], case_saturates));
    if (status[ST_OVERRANGE] !== overrange)
      fail($sformatf("case %s: OVERRANGE is %b, expected %b", case_name, status[ST_OVERRANGE], overrange));
    if (status[ST_ADC_OVERFLOW] !== 1'b0 || status[ST_PACKET_ERROR] !== 1'b0)
      fail($sformatf("case %s: STATUS %08h shows an overflow or packet error", case_name, status));
    if (irq !== (ends && control[1]))
      fail($sformatf("case %s: irq is %b, expected %b", case_name, irq, ends && control[1]));
  endtask

  // A whole model case: arm, stream, then status, measurements and plane.
  task automatic run_case(input string name);
    load_case(name);
    arm_case();
    play_case();
    check_case_results();
  endtask

  task automatic check_case_results();
    check_case_status();
    check_measurements();
    check_block_log();
    check_bank_latency(1'b0);
    check_plane({"case ", case_name});
    check_bank_latency(1'b1);
  endtask

  // Removes the samples between each sweep's last block and the next
  // trigger, so that the marked sample directly follows the last sample of
  // the block. Each sweep's own samples, and so every block and the plane,
  // stay as the model computed them.
  task automatic close_trigger_gaps();
    int blocks [0:255];
    int original [0:255];
    int from;
    int to;
    int removed;
    int sweep;
    for (int t = 0; t < 256; t++) begin
      blocks[t] = 0;
      original[t] = (t < trig_count) ? int'(trig_mem[t]) : 0;
    end
    for (int b = 0; b < block_count; b++)
      blocks[int'(block_mem[b][127:112])] = blocks[int'(block_mem[b][127:112])] + 1;
    removed = 0;
    to = 0;
    from = 0;
    sweep = 0;
    while (from < adc_count) begin
      if (sweep + 1 < trig_count && from == original[sweep] + blocks[sweep] * BLOCK_SAMPLES) begin
        removed = removed + original[sweep + 1] - from;
        from = original[sweep + 1];
        sweep = sweep + 1;
        trig_mem[sweep] = to;
      end
      adc_mem[to] = adc_mem[from];
      to = to + 1;
      from = from + 1;
    end
    adc_count = to;
    note($sformatf("case %s: %0d samples between sweeps removed", case_name, removed));
  endtask

  task automatic test_drift();
    run_case("drift");
    load_case("drift");
    close_trigger_gaps();
    arm_case();
    play_case();
    check_case_results();
  endtask

  // ===========================================================================
  // Test: workload (twelve blocks) and the same with host back-pressure
  // ===========================================================================

  task automatic test_workload();
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic        irq_before;

    load_case("workload");
    arm_case();
    case_background = 1'b1;
    play_case();
    case_background = 1'b0;
    held_reads();
    finish_case_stream();
    check_case_results();
    expect_gates_closed(1000, "after the integration ended");

    // the link reset keeps every STATUS bit and irq
    queue_byte(8'hF0);
    read_reg(REG_STATUS, status_before);
    irq_before = irq;
    if (status_before[ST_DONE] !== 1'b1 || status_before[ST_PACKET_ERROR] !== 1'b1)
      fail($sformatf("STATUS %08h before the link reset, expected DONE and PACKET_ERROR", status_before));
    soft_reset(SOFT_LINK);
    read_reg(REG_STATUS, status_after);
    if (status_after !== status_before)
      fail($sformatf("STATUS %08h after the link reset, %08h before it", status_after, status_before));
    if (irq !== irq_before)
      fail("irq changed by the link reset");
    write_reg(REG_STATUS, 32'h1 << ST_PACKET_ERROR);

    // DONE clears by writing 1, and irq follows it
    write_reg(REG_STATUS, 32'h1 << ST_DONE);
    expect_reg(REG_STATUS, 32'h0, 32'h1 << ST_DONE, "DONE after its clear");
    core_wait(4);
    if (irq !== 1'b0)
      fail("irq still high after DONE was cleared");
  endtask

  // The workload under host gaps and stalls. Writes of the chirp, kept start,
  // row shift, loop and ramp registers during the sweep must wait for a sweep
  // start that never comes. The stream stops with adc_clk itself 8 samples
  // after block 11, with no end trigger, so the last block must drain through
  // the front end without further samples.
  task automatic test_backpressure();
    rx_gap_percent   = 40;
    tx_stall_percent = 50;
    word_timeout     = 20000;
    load_case("workload");
    trig_count = 1;
    adc_count  = int'(trig_mem[0]) + 12 * BLOCK_SAMPLES + 8;
    arm_case();
    case_background = 1'b1;
    adc_stop_at_end = 1'b1;
    play_case();
    wait (adc_index >= int'(trig_mem[0]) + 64);
    write_reg(REG_CHIRP_START, 32'h0BADCAFE);
    write_reg(REG_CHIRP_RATE,  32'h00123456);
    write_reg(REG_KEPT_START,  32'd7);
    write_reg(REG_ROW_SHIFT,   32'd3);
    write_reg(REG_LOOP_CONFIG, 32'h0003F777);
    write_reg(REG_RAMP_GAIN,   32'h00001234);
    wait_sent();
    finish_case_stream();
    case_background = 1'b0;
    adc_stop_at_end = 1'b0;
    check_running_gates();
    check_case_results();
    check_config("registers written during the sweep");
  endtask

  // A register read returns its value at execution. For blocks 1 to 9 a read
  // of LOOP_PHASE waits behind 12 to 20 response words while host_tx_ready is
  // held low across the block's loop update, so that for some prefix only
  // part of its response fits in the outbound path before the update. It must
  // read the loop state after block b - 1 or after block b, never a mix.
  task automatic held_reads();
    int swap_sample;
    int prefix;
    logic [15:0] word;
    logic [31:0] value;
    logic [31:0] earlier;
    logic [31:0] later;
    for (int b = 1; b <= 9; b++) begin
      swap_sample = int'(trig_mem[0]) + (b + 1) * BLOCK_SAMPLES;
      prefix = 11 + b;
      wait (adc_index >= swap_sample + 300);
      tx_hold = 1'b1;
      for (int n = 0; n < prefix / 3; n++)
        send_read(REG_ID);
      for (int n = 0; n < prefix % 3; n++)
        send_dump(0, 0, 3'b000);
      send_read(REG_LOOP_PHASE);
      wait (adc_index >= swap_sample + 1800);
      tx_hold = 1'b0;
      for (int n = 0; n < prefix / 3; n++) begin
        expect_header(16'h5200);
        next_word(word);
        next_word(word);
      end
      for (int n = 0; n < prefix % 3; n++)
        expect_header(16'h4400);
      expect_header(16'h5200 | 16'(REG_LOOP_PHASE));
      next_word(word);
      value[15:0] = word;
      next_word(word);
      value[31:16] = word;
      earlier = {block_mem[b - 1][31:16], block_mem[b - 1][47:32]};
      later   = {block_mem[b][31:16], block_mem[b][47:32]};
      if (value !== earlier && value !== later)
        fail($sformatf("LOOP_PHASE read across block %0d: %08h, expected %08h or %08h", b, value, earlier, later));
    end
  endtask

  // With no end trigger the sweep still runs after the last block has
  // retired, so the front-end gate stays open with no samples arriving, and
  // the butterfly and crossbar gates are closed.
  task automatic check_running_gates();
    logic [31:0] status;
    read_reg(REG_STATUS, status);
    if (status[ST_RUNNING] !== 1'b1)
      fail($sformatf("STATUS %08h with the ADC clock stopped, expected RUNNING", status));
    gate_window(500);
    if (!gates_seen)
      return;
    if (window_open[gate_log::FRONTEND] != 500)
      fail($sformatf("front-end clock gate open in %0d of 500 cycles of a running sweep",
                     window_open[gate_log::FRONTEND]));
    if (window_open[gate_log::BUTTERFLY] != 0 || window_open[gate_log::ACCUM] != 0)
      fail($sformatf("butterfly and crossbar clock gates open in %0d and %0d of 500 cycles between blocks",
                     window_open[gate_log::BUTTERFLY], window_open[gate_log::ACCUM]));
  endtask

  // ===========================================================================
  // Test: host link
  // ===========================================================================

  task automatic check_reset_values(input string when);
    expect_reg(REG_ID, ID_VALUE, 32'hFFFFFFFF, when);
    expect_reg(REG_CONTROL, 32'h0, 32'hFFFFFFFF, when);
    expect_reg(REG_SOFT_RESET, 32'h0, 32'hFFFFFFFF, when);
    expect_reg(REG_STATUS, 32'h0, 32'hFFFFFFFF, when);
    for (int a = REG_CHIRP_START; a <= REG_RAMP_GAIN; a++)
      expect_reg(8'(a), (a == REG_SWEEP_COUNT) ? 32'h1 : 32'h0, 32'hFFFFFFFF, when);
    check_measurements_clear(when);
  endtask

  task automatic write_expect(input logic [7:0] address, input logic [31:0] data, input logic [31:0] expected);
    send_write(address, data);
    expect_reg(address, expected, 32'hFFFFFFFF, $sformatf("write %08h", data));
    if (is_config(address))
      shadow[address] = expected;
  endtask

  task automatic test_host();
    logic [31:0] value;
    logic [31:0] values_i [0:31];
    logic [31:0] values_q [0:31];
    int cells [0:31];
    int taken;

    // reset values, including unlisted addresses
    check_reset_values("reset value");
    foreach (cells[n]) cells[n] = 0;
    expect_reg(8'h12, 32'h0, 32'hFFFFFFFF, "unlisted address");
    expect_reg(8'h7F, 32'h0, 32'hFFFFFFFF, "unlisted address");
    expect_reg(8'hFF, 32'h0, 32'hFFFFFFFF, "unlisted address");

    // read and write, field widths and clamps
    write_expect(REG_CONTROL, 32'h00000006, 32'h00000006);
    write_expect(REG_CONTROL, 32'hFFFFFFF8, 32'h00000000);
    write_expect(REG_CONTROL, 32'h00000002, 32'h00000002);
    write_expect(REG_CHIRP_START, 32'hA5C31E77, 32'hA5C31E77);
    write_expect(REG_CHIRP_START, 32'h5A3CE188, 32'h5A3CE188);
    write_expect(REG_CHIRP_RATE, 32'h0F1E2D3C, 32'h0F1E2D3C);
    write_expect(REG_CHIRP_RATE, 32'hF0E1D2C3, 32'hF0E1D2C3);
    write_expect(REG_KEPT_START, 32'd383, 32'd383);
    write_expect(REG_KEPT_START, 32'd384, 32'd384);
    write_expect(REG_KEPT_START, 32'd385, 32'd384);
    write_expect(REG_KEPT_START, 32'd511, 32'd384);
    write_expect(REG_KEPT_START, 32'hFFFFFE05, 32'd5);
    write_expect(REG_KEPT_START, 32'd129, 32'd129);
    write_expect(REG_ROW_SHIFT, 32'd3, 32'd3);
    write_expect(REG_ROW_SHIFT, 32'd4, 32'd4);
    write_expect(REG_ROW_SHIFT, 32'd5, 32'd4);
    write_expect(REG_ROW_SHIFT, 32'd1, 32'd1);
    write_expect(REG_ROW_SHIFT, 32'd7, 32'd4);
    write_expect(REG_ROW_SHIFT, 32'hFFFFFFF9, 32'd1);
    write_expect(REG_ROW_SHIFT, 32'hFFFFFFFE, 32'd4);
    write_expect(REG_SWEEP_COUNT, 32'd0, 32'd1);
    write_expect(REG_SWEEP_COUNT, 32'hFFFF, 32'hFFFF);
    write_expect(REG_SWEEP_COUNT, 32'hABCD1234, 32'h1234);
    write_expect(REG_SWEEP_COUNT, 32'h00010000, 32'd1);
    write_expect(REG_SWEEP_COUNT, 32'd0, 32'd1);
    write_expect(REG_LOOP_CONFIG, 32'hFFFFFFFF, 32'h0003FFFF);
    write_expect(REG_LOOP_CONFIG, 32'h0002A5C3, 32'h0002A5C3);
    write_expect(REG_RAMP_GAIN, 32'hFFFF8001, 32'h00008001);
    write_expect(REG_RAMP_GAIN, 32'h12347FFE, 32'h00007FFE);

    // read-only and unlisted registers ignore writes
    ready_low_longest = 0;
    send_write(REG_ID, 32'h0);
    send_write(REG_SOFT_RESET, 32'h0);
    for (int a = REG_LOOP_PHASE; a <= REG_BANK_LATENCY; a++)
      send_write(8'(a), 32'hFFFFFFFF);
    send_write(8'h12, 32'hFFFFFFFF);
    send_write(8'hFF, 32'hFFFFFFFF);
    send_write(REG_STATUS, 32'hFFFFFFFF);
    expect_reg(REG_SOFT_RESET, 32'h0, 32'hFFFFFFFF, "SOFT_RESET reads 0");
    expect_reg(REG_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS after writes of 1");
    check_measurements_clear("read-only after a write");
    expect_reg(8'h12, 32'h0, 32'hFFFFFFFF, "unlisted address after a write");
    expect_reg(8'hFF, 32'h0, 32'hFFFFFFFF, "unlisted address after a write");
    check_config("configuration after read-only writes");
    if (ready_low_longest > 2)
      fail("a write of 0 to SOFT_RESET disturbed the link");

    // interrupt enable alone raises nothing
    core_wait(8);
    if (irq !== 1'b0)
      fail("irq high with IRQ_ENABLE set and DONE clear");

    // unlisted command bytes are dropped alone and flag PACKET_ERROR
    queue_byte(8'h00);
    queue_byte(8'hFF);
    queue_byte(8'h41);
    read_reg(REG_CHIRP_START, value);
    if (value !== shadow[REG_CHIRP_START])
      fail($sformatf("read after unknown command bytes returned %08h", value));
    expect_reg(REG_STATUS, 32'h1 << ST_PACKET_ERROR, 32'hFFFFFFFF, "PACKET_ERROR after unknown bytes");
    write_reg(REG_STATUS, 32'h1 << ST_PACKET_ERROR);
    expect_reg(REG_STATUS, 32'h0, 32'hFFFFFFFF, "PACKET_ERROR after its clear");
    queue_byte(8'h58);
    send_write(REG_KEPT_START, 32'd7);
    shadow[REG_KEPT_START] = 32'd7;
    expect_reg(REG_KEPT_START, 32'd7, 32'hFFFFFFFF, "write after an unknown byte");
    write_reg(REG_STATUS, STICKY);

    // load then dump, cells spread over all banks, upper cell bits ignored
    for (int n = 0; n < 32; n++) begin
      cells[n]    = (n < 8) ? 4096 + n : $urandom_range(PLANE_CELLS - 1);
      values_i[n] = $urandom;
      values_q[n] = $urandom;
      for (int m = 0; m < n; m++)
        if (cells[m] == cells[n] || (n >= 8 && cells[n] >= 4096 && cells[n] < 4104)) begin
          cells[n] = (cells[n] + 9) % PLANE_CELLS;
          m = -1;
        end
      send_load(cells[n], values_i[n], values_q[n], 3'(n));
    end
    for (int n = 0; n < 32; n++)
      dump_cells(cells[n], 1);
    for (int n = 0; n < 32; n++)
      if (seen_i[cells[n]] !== values_i[n] || seen_q[cells[n]] !== values_q[n])
        fail($sformatf("cell %0d dumped as %08h %08h after a load of %08h %08h", cells[n],
                       seen_i[cells[n]], seen_q[cells[n]], values_i[n], values_q[n]));
    send_dump(4096, 8, 3'b111);
    expect_header(16'h4400);
    for (int n = 0; n < 8; n++) begin
      logic [15:0] w [0:3];
      for (int k = 0; k < 4; k++)
        next_word(w[k]);
      if ({w[1], w[0]} !== values_i[n] || {w[3], w[2]} !== values_q[n])
        fail($sformatf("run dump of cell %0d returned %04h%04h %04h%04h", 4096 + n, w[1], w[0], w[3], w[2]));
    end

    // a dump that wraps from 8191 to 0
    load_cell(8190, 32'h11111111, 32'hEEEEEEEE);
    load_cell(8191, 32'h7FFFFFFF, 32'h80000000);
    load_cell(0,    32'h00000001, 32'hFFFFFFFF);
    load_cell(1,    32'h2468ACE0, 32'h13579BDF);
    dump_cells(8190, 4);
    if (seen_i[8190] !== 32'h11111111 || seen_q[8190] !== 32'hEEEEEEEE ||
        seen_i[8191] !== 32'h7FFFFFFF || seen_q[8191] !== 32'h80000000 ||
        seen_i[0] !== 32'h00000001 || seen_q[0] !== 32'hFFFFFFFF ||
        seen_i[1] !== 32'h2468ACE0 || seen_q[1] !== 32'h13579BDF)
      fail("dump across the wrap from cell 8191 to cell 0 returned wrong data");

    // a dump of the whole plane, from cell 8000 round to cell 7999
    dump_cells(8000, PLANE_CELLS);
    for (int n = 0; n < 32; n++)
      if (seen_i[cells[n]] !== values_i[n] || seen_q[cells[n]] !== values_q[n])
        fail($sformatf("whole-plane dump: cell %0d wrong", cells[n]));
    if (seen_i[8191] !== 32'h7FFFFFFF || seen_q[0] !== 32'hFFFFFFFF)
      fail("whole-plane dump: cells 8191 and 0 wrong");
    expect_reg(REG_ID, ID_VALUE, 32'hFFFFFFFF, "read after a whole-plane dump");

    // a dump of no cells answers with its header alone
    send_dump(5, 0, 3'b000);
    expect_header(16'h4400);
    expect_reg(REG_ID, ID_VALUE, 32'hFFFFFFFF, "read after a dump of 0 cells");

    // long back-pressure: the outbound word is held, the inbound side fills
    tx_hold = 1'b1;
    send_dump(4096, 8, 3'b000);
    host_wait(300);
    taken = rx_sent;
    for (int n = 0; n < 12; n++)
      send_read(REG_CHIRP_RATE);
    host_wait(120);
    taken = rx_sent - taken;
    if (seen_rx_ready !== 1'b0)
      fail("host_rx_ready still high with the parser held by a full outbound FIFO");
    if (taken < 16)
      fail($sformatf("only %0d inbound bytes buffered while the outbound side was held", taken));
    if (seen_tx_valid !== 1'b1)
      fail("host_tx_valid low while a response waits");
    tx_hold = 1'b0;
    expect_header(16'h4400);
    for (int n = 0; n < 8; n++) begin
      logic [15:0] w [0:3];
      for (int k = 0; k < 4; k++)
        next_word(w[k]);
      if ({w[1], w[0]} !== values_i[n] || {w[3], w[2]} !== values_q[n])
        fail($sformatf("held dump of cell %0d returned wrong data", 4096 + n));
    end
    for (int n = 0; n < 12; n++) begin
      expect_header(16'h5200 | 16'(REG_CHIRP_RATE));
      begin
        logic [15:0] low;
        logic [15:0] high;
        next_word(low);
        next_word(high);
        if ({high, low} !== shadow[REG_CHIRP_RATE])
          fail($sformatf("queued read %0d returned %04h%04h", n, high, low));
      end
    end

    // gaps on the inbound side, stalls on the outbound side
    rx_gap_percent   = 60;
    tx_stall_percent = 60;
    for (int n = 0; n < 16; n++) begin
      value = $urandom;
      write_reg(REG_CHIRP_START, value);
      expect_reg(REG_CHIRP_START, value, 32'hFFFFFFFF, "write and read with gaps");
    end
    dump_cells(4096, 8);
    for (int n = 0; n < 8; n++)
      if (seen_i[4096 + n] !== values_i[n] || seen_q[4096 + n] !== values_q[n])
        fail($sformatf("dump with stalls: cell %0d wrong", 4096 + n));
    rx_gap_percent   = 0;
    tx_stall_percent = 0;
    check_config("configuration at the end");
  endtask

  // ===========================================================================
  // Test: errors
  // ===========================================================================

  task automatic test_errors();
    // ADC FIFO overflow: the core clock stops while samples keep coming
    expect_reg(REG_STATUS, 32'h0, 32'hFFFFFFFF, "STATUS before the overflow");
    @(negedge core_clk);
    core_run = 1'b0;
    #(2000.0);
    core_run = 1'b1;
    core_wait(40);
    expect_reg(REG_STATUS, 32'h1 << ST_ADC_OVERFLOW, 32'hFFFFFFFF, "ADC_OVERFLOW after a stopped core clock");
    write_reg(REG_STATUS, 32'hFFFFFFFF);
    expect_reg(REG_STATUS, 32'h1 << ST_ADC_OVERFLOW, 32'hFFFFFFFF, "ADC_OVERFLOW after writing 1");
    soft_reset(SOFT_DATAPATH);
    expect_reg(REG_STATUS, 32'h1 << ST_ADC_OVERFLOW, 32'hFFFFFFFF, "ADC_OVERFLOW after a datapath reset");
    soft_reset(SOFT_LINK);
    expect_reg(REG_STATUS, 32'h1 << ST_ADC_OVERFLOW, 32'hFFFFFFFF, "ADC_OVERFLOW after a link reset");
    soft_reset(SOFT_ADC);
    expect_reg(REG_STATUS, 32'h0, 32'hFFFFFFFF, "ADC_OVERFLOW after the ADC reset");

    // overrange on one idle sample, kept through the ADC reset
    @(posedge adc_clk);
    adc_idle = 15'h4000;
    @(posedge adc_clk);
    #(adc_drive_ns + 0.5);
    adc_idle = 15'h0;
    core_wait(40);
    expect_reg(REG_STATUS, 32'h1 << ST_OVERRANGE, 32'hFFFFFFFF, "OVERRANGE after one adc_ovr sample");
    soft_reset(SOFT_ADC);
    expect_reg(REG_STATUS, 32'h1 << ST_OVERRANGE, 32'hFFFFFFFF, "OVERRANGE after the ADC reset");
    write_reg(REG_STATUS, 32'h1 << ST_OVERRANGE);
    expect_reg(REG_STATUS, 32'h0, 32'hFFFFFFFF, "OVERRANGE after its clear");

    // saturation with preloads near full scale and CONTINUE
    case_saturates = 1'b1;
    run_case("saturate");
    case_saturates = 1'b0;
    write_reg(REG_STATUS, STICKY);

    test_trigger_mid_block();
    test_arm_mid_block();
  endtask

  // The workload stream is cut in the middle of block 5 by a trigger that
  // starts sweep 1 of zero samples, and a third trigger ends the integration.
  // Block 4, in transform at the cut, retires under its own descriptor as a
  // first write. Sweep 1 adds zero to rows 0 and 1, and rows 5 and 6 are
  // never written, so they keep their preloads.
  task automatic test_trigger_mid_block();
    int cut;
    int cells_kept [0:15];
    logic [31:0] kept_i [0:15];
    logic [31:0] kept_q [0:15];
    logic [31:0] status;
    int wrong;
    int rows_checked;

    load_case("workload");
    cut = int'(trig_mem[0]) + 5 * BLOCK_SAMPLES + BLOCK_SAMPLES / 2;
    for (int i = cut; i < cut + 3 * BLOCK_SAMPLES; i++)
      adc_mem[i] = 16'h0;
    adc_count   = cut + 2 * BLOCK_SAMPLES + BLOCK_SAMPLES / 4 + 64;
    trig_mem[1] = cut;
    trig_mem[2] = cut + 2 * BLOCK_SAMPLES + BLOCK_SAMPLES / 4;
    trig_count  = 3;
    pre_arm[0]    = {REG_SWEEP_COUNT, 32'd2};
    pre_arm_count = 1;

    for (int n = 0; n < 16; n++) begin
      cells_kept[n] = ((n < 8) ? 5 * 128 : 6 * 128) + (n % 8) * 17;
      kept_i[n] = $urandom;
      kept_q[n] = $urandom;
      load_cell(cells_kept[n], kept_i[n], kept_q[n]);
    end
    for (int d = 0; d < 8; d++)
      load_cell(4 * 128 + d * 9, 32'hDEADBEEF, 32'h0BADF00D);

    arm_case();
    pre_arm_count = 0;
    play_case();

    read_reg(REG_STATUS, status);
    if (status[2:0] !== 3'b100)
      fail($sformatf("mid-block trigger: STATUS %08h, expected DONE with ARMED and RUNNING clear", status));
    expect_reg(REG_POSITION, 32'h00010001, 32'hFFFFFFFF, "POSITION after the mid-block trigger");
    check_measurements();

    // rows 0 to 4 hold the model's sweep 0
    wrong = 0;
    rows_checked = 0;
    for (int row = 0; row < 5; row++)
      dump_cells(row * 128, 128);
    for (int n = 0; n < expect_count; n++)
      if (expect_mem[n][79:64] < 16'd640) begin
        rows_checked = rows_checked + 1;
        if (seen_i[expect_mem[n][79:64]] !== expect_mem[n][63:32] ||
            seen_q[expect_mem[n][79:64]] !== expect_mem[n][31:0])
          wrong = wrong + 1;
      end
    if (wrong > 0 || rows_checked != 640)
      fail($sformatf("mid-block trigger: %0d of %0d cells of rows 0 to 4 differ", wrong, rows_checked));
    for (int n = 0; n < 16; n++)
      dump_cells(cells_kept[n], 1);
    for (int n = 0; n < 16; n++)
      if (seen_i[cells_kept[n]] !== kept_i[n] || seen_q[cells_kept[n]] !== kept_q[n])
        fail($sformatf("mid-block trigger: cell %0d of the discarded block was written", cells_kept[n]));
    note("mid-block trigger checked");
  endtask

  // An arm in the middle of block 5 starts a new integration. Block 4, in
  // transform at the arm, still writes its row, but whether its phase update
  // uses the loop state from before the arm is not specified, so only rows 0
  // to 3 are compared with the model. The partly filled block 5 never completes, although its samples
  // run on past its end before the next trigger. The new integration runs
  // with CONTINUE, so its block of zero samples adds zero to row 0, and its
  // end trigger sets DONE. A trigger after the end starts nothing.
  task automatic test_arm_mid_block();
    int cut;
    int wrong;
    int rows_checked;
    int kept_cells [0:15];
    logic [31:0] kept_i [0:15];
    logic [31:0] kept_q [0:15];
    logic [31:0] status;

    load_case("workload");
    cut = int'(trig_mem[0]) + 5 * BLOCK_SAMPLES + BLOCK_SAMPLES / 2;
    for (int i = cut; i < cut + 5 * BLOCK_SAMPLES; i++)
      adc_mem[i] = 16'h0;
    trig_mem[1] = cut + BLOCK_SAMPLES / 2 + 400;
    trig_mem[2] = trig_mem[1] + BLOCK_SAMPLES + BLOCK_SAMPLES / 4;
    trig_mem[3] = trig_mem[2] + 400;
    adc_count   = int'(trig_mem[3]) + BLOCK_SAMPLES + 200;
    trig_count  = 4;
    for (int n = 0; n < 16; n++) begin
      kept_cells[n] = ((n < 8) ? 5 * 128 : 4 * 128) + (n % 8) * 9;
      kept_i[n] = $urandom;
      kept_q[n] = $urandom;
      load_cell(kept_cells[n], kept_i[n], kept_q[n]);
    end
    arm_case();
    adc_clock_start();
    @(posedge adc_clk);
    adc_index = 0;
    trig_next = 0;
    trig_count = 1;
    adc_play  = 1'b1;
    wait (adc_index >= cut);
    write_reg(REG_CONTROL, 32'h00000005);
    read_reg(REG_STATUS, status);
    if (status[ST_ARMED] !== 1'b1 || status[ST_DONE] !== 1'b0)
      fail($sformatf("arm during an integration: STATUS %08h", status));
    trig_count = 4;
    wait (adc_index >= adc_count);
    core_wait(settle_cycles);
    adc_play = 1'b0;
    adc_clock_stop();

    read_reg(REG_STATUS, status);
    if (status[2:0] !== 3'b100)
      fail($sformatf("arm during an integration: STATUS %08h at the end, expected DONE alone", status));
    expect_reg(REG_POSITION, 32'h00000000, 32'hFFFFFFFF, "POSITION after a trigger past the end");
    wrong = 0;
    rows_checked = 0;
    for (int row = 0; row < 4; row++)
      dump_cells(row * 128, 128);
    for (int n = 0; n < expect_count; n++)
      if (expect_mem[n][79:64] < 16'd512) begin
        rows_checked = rows_checked + 1;
        if (seen_i[expect_mem[n][79:64]] !== expect_mem[n][63:32] ||
            seen_q[expect_mem[n][79:64]] !== expect_mem[n][31:0])
          wrong = wrong + 1;
      end
    if (wrong > 0 || rows_checked != 512)
      fail($sformatf("arm during an integration: %0d of %0d cells of rows 0 to 3 differ", wrong, rows_checked));
    for (int n = 0; n < 16; n++)
      dump_cells(kept_cells[n], 1);
    for (int n = 0; n < 8; n++)
      if (seen_i[kept_cells[n]] !== kept_i[n] || seen_q[kept_cells[n]] !== kept_q[n])
        fail($sformatf("arm during an integration: cell %0d of the discarded block 5 was written", kept_cells[n]));
    wrong = 0;
    for (int n = 8; n < 16; n++)
      if (seen_i[kept_cells[n]] === kept_i[n] && seen_q[kept_cells[n]] === kept_q[n])
        wrong = wrong + 1;
    if (wrong > 0)
      fail($sformatf("arm during an integration: %0d cells of row 4 not written by block 4", wrong));
    write_reg(REG_STATUS, STICKY);
    note("arm during an integration checked");
  endtask

  // ===========================================================================
  // Test: integration limits
  // ===========================================================================

  // Sweep 0 runs 66 blocks at n = 0: blocks 0 to 63 of zero samples write
  // rows 0 to 63, and blocks 64 and 65 carry a square wave but lie past row
  // 63, so they are not accumulated. Sweep 1 adds 64 blocks of zeros and the
  // retirement of its block 63 ends the integration without a trigger. The
  // square wave that follows, and a trigger after that retirement, start
  // nothing.
  task automatic test_limits();
    int start1;
    int marker [0:3];
    logic [31:0] status;
    int wrong;

    case_name = "limits";
    adc_count = 0;
    for (int i = 0; i < 32 + 66 * BLOCK_SAMPLES + 1000; i++)
      adc_mem[i] = (i >= 32 + 64 * BLOCK_SAMPLES && i < 32 + 66 * BLOCK_SAMPLES) ? square_wave(i) : 16'h0;
    start1 = 32 + 66 * BLOCK_SAMPLES + 1000;
    for (int i = start1; i < start1 + 67 * BLOCK_SAMPLES; i++)
      adc_mem[i] = (i >= start1 + 64 * BLOCK_SAMPLES + 100) ? square_wave(i) : 16'h0;
    adc_count = start1 + 67 * BLOCK_SAMPLES;
    trig_mem[0] = 32;
    trig_mem[1] = start1;
    trig_mem[2] = start1 + 64 * BLOCK_SAMPLES + 2500;
    trig_count  = 3;
    reg_count   = 0;
    settle_cycles = 4000;
    for (int t = 0; t < 256; t++)
      writes_pending[t] = 1'b0;

    marker[0] = 5;
    marker[1] = 128 + 77;
    marker[2] = 62 * 128 + 100;
    marker[3] = 63 * 128 + 3;
    for (int n = 0; n < 4; n++)
      load_cell(marker[n], 32'h5A5A5A5A + n, 32'hA5A5A5A5 - n);
    write_reg(REG_CHIRP_START, 32'h0);
    write_reg(REG_CHIRP_RATE, 32'h0);
    write_reg(REG_KEPT_START, 32'd0);
    write_reg(REG_ROW_SHIFT, 32'd0);
    write_reg(REG_SWEEP_COUNT, 32'd2);
    write_reg(REG_LOOP_CONFIG, 32'h00000111);
    write_reg(REG_RAMP_GAIN, 32'h0);
    write_reg(REG_STATUS, STICKY);
    arm_now(32'h00000003);

    adc_clock_start();
    @(posedge adc_clk);
    adc_index = 0;
    trig_next = 0;
    adc_play  = 1'b1;
    wait (adc_index >= start1 - 600);
    expect_reg(REG_POSITION, 32'h0041_0000, 32'hFFFFFFFF, "POSITION at the end of sweep 0");
    wait (adc_index >= start1 + 200);
    expect_reg(REG_POSITION, 32'h0041_0001, 32'hFFFFFFFF, "POSITION after the trigger of sweep 1");
    wait (adc_index >= adc_count);
    core_wait(settle_cycles);
    adc_play = 1'b0;
    adc_clock_stop();

    read_reg(REG_STATUS, status);
    if (status !== (32'h1 << ST_DONE))
      fail($sformatf("limits: STATUS %08h, expected DONE alone", status));
    if (irq !== 1'b1)
      fail("limits: irq low after the integration ended");
    expect_reg(REG_POSITION, 32'h003F_0001, 32'hFFFFFFFF, "POSITION after the integration ended");
    block_count = 130;
    check_measurements();

    wrong = 0;
    for (int row = 0; row < 64; row = row + 62) begin
      dump_cells(row * 128, 128);
      dump_cells(row * 128 + 128, 128);
    end
    for (int row = 0; row < 64; row++)
      if (row < 2 || row > 61)
        for (int t = 0; t < 128; t++)
          if (seen_i[row * 128 + t] !== 32'h0 || seen_q[row * 128 + t] !== 32'h0)
            wrong = wrong + 1;
    if (wrong > 0)
      fail($sformatf("limits: %0d cells of rows 0, 1, 62 and 63 are not zero", wrong));
    else
      note("limits: rows 0, 1, 62 and 63 hold zero");

    // the datapath reset after an integration that ran past row 63
    soft_reset(SOFT_DATAPATH);
    expect_reg(REG_STATUS, 32'h1 << ST_DONE, 32'hFFFFFFFF, "STATUS after the datapath reset");
    check_measurements_clear("measurements after the datapath reset");
    test_kept_window();
  endtask

  // One block of two real tones without dechirp: a strong one at bin 200
  // (and its image at 312), outside the kept bins 0 to 127, and a weak one at
  // bin 40. The peak must be m = 40, and row 0 must hold the weak tone in
  // cell 40 alone. Row 0 is preloaded, so a block that is not accumulated
  // shows as well.
  task automatic test_kept_window();
    logic [31:0] status;
    logic [31:0] peak;
    int strongest;
    int rest;
    int magnitude;
    real angle;

    case_name = "kept window";
    for (int d = 0; d < 128; d++)
      load_cell(d, 32'h7000_0000 + d, 32'h8000_0000 + d);
    for (int i = 0; i < 32; i++)
      adc_mem[i] = 16'h0;
    for (int k = 0; k < BLOCK_SAMPLES + 48; k++) begin
      angle = 2.0 * 3.14159265358979 * real'(k) / real'(BLOCK_SAMPLES);
      adc_mem[32 + k] = {2'b00, 14'($rtoi(6000.0 * $cos(200.0 * angle) + 1500.0 * $cos(40.0 * angle) + 20000.5) - 20000)};
    end
    adc_count   = 32 + BLOCK_SAMPLES + 48;
    trig_mem[0] = 32;
    trig_mem[1] = 32 + BLOCK_SAMPLES + 40;
    trig_count  = 2;
    reg_count   = 0;
    block_count = 1;
    write_reg(REG_CHIRP_START, 32'h0);
    write_reg(REG_CHIRP_RATE, 32'h0);
    write_reg(REG_KEPT_START, 32'd0);
    write_reg(REG_SWEEP_COUNT, 32'd1);
    write_reg(REG_STATUS, STICKY);
    arm_now(32'h00000001);
    adc_clock_start();
    @(posedge adc_clk);
    adc_index = 0;
    trig_next = 0;
    adc_play  = 1'b1;
    wait (adc_index >= adc_count);
    core_wait(settle_cycles);
    adc_play = 1'b0;
    adc_clock_stop();

    read_reg(REG_STATUS, status);
    if (status !== (32'h1 << ST_DONE))
      fail($sformatf("kept window: STATUS %08h, expected DONE alone", status));
    read_reg(REG_PEAK, peak);
    if (peak[6:0] !== 7'd40)
      fail($sformatf("kept window: peak index %0d, expected 40", peak[6:0]));
    dump_cells(0, 128);
    strongest = 0;
    rest = 0;
    for (int d = 0; d < 128; d++) begin
      magnitude = abs_value(seen_i[d]) + abs_value(seen_q[d]);
      if (d == 40)
        strongest = magnitude;
      else if (magnitude > rest)
        rest = magnitude;
    end
    if (strongest < 1000 || rest * 8 > strongest)
      fail($sformatf("kept window: cell 40 has %0d, the largest other cell %0d", strongest, rest));
    else
      note($sformatf("kept window: peak 40, cell 40 at %0d against %0d elsewhere", strongest, rest));
  endtask

  function automatic int abs_value(input logic [31:0] value);
    return value[31] ? -int'(value) : int'(value);
  endfunction

  function automatic logic [15:0] square_wave(input int index);
    return ((index / 32) % 2 == 0) ? 16'h0BB8 : 16'h3448;
  endfunction

  // ===========================================================================
  // Test: resets
  // ===========================================================================

  task automatic set_config_pattern();
    write_reg(REG_CONTROL,     32'h00000004);
    write_reg(REG_CHIRP_START, 32'h13572468);
    write_reg(REG_CHIRP_RATE,  32'hFEDC0123);
    write_reg(REG_KEPT_START,  32'd257);
    write_reg(REG_ROW_SHIFT,   32'd2);
    write_reg(REG_SWEEP_COUNT, 32'd9);
    write_reg(REG_LOOP_CONFIG, 32'h0001F3A5);
    write_reg(REG_RAMP_GAIN,   32'h0000C3A5);
  endtask

  // Zero samples after one trigger, so that a sweep runs.
  task automatic start_zero_stream(input int samples);
    adc_count  = samples;
    for (int i = 0; i < samples; i++)
      adc_mem[i] = 16'h0;
    trig_mem[0] = 16;
    trig_count  = 1;
    writes_pending[0] = 1'b0;
    adc_clock_start();
    @(posedge adc_clk);
    adc_index = 0;
    trig_next = 0;
    adc_play  = 1'b1;
  endtask

  // An arming write, confirmed by a read before any trigger can follow.
  task automatic arm_now(input logic [31:0] control);
    logic [31:0] status;
    write_reg(REG_CONTROL, control);
    read_reg(REG_STATUS, status);
    if (status[ST_ARMED] !== 1'b1)
      fail($sformatf("STATUS %08h after an arming write", status));
  endtask

  task automatic test_resets();
    logic [31:0] status;
    int marker_cells [0:7];
    logic [31:0] marker_i [0:7];
    logic [31:0] marker_q [0:7];

    // plane markers far from the rows that the zero sweeps write
    for (int n = 0; n < 8; n++) begin
      marker_cells[n] = 60 * 128 + n * 13;
      marker_i[n] = $urandom;
      marker_q[n] = $urandom;
      load_cell(marker_cells[n], marker_i[n], marker_q[n]);
    end

    // ---- datapath reset in a running integration ----
    set_config_pattern();
    arm_now(32'h00000001);
    queue_byte(8'hF0);
    start_zero_stream(3 * BLOCK_SAMPLES);
    wait (adc_index > BLOCK_SAMPLES + 1500);
    read_reg(REG_STATUS, status);
    if (status[ST_ARMED] !== 1'b1 || status[ST_RUNNING] !== 1'b1 || status[ST_PACKET_ERROR] !== 1'b1)
      fail($sformatf("STATUS %08h before the datapath reset, expected ARMED, RUNNING, PACKET_ERROR", status));
    expect_reg(REG_POSITION, 32'h0, 32'hFFFF0000, "POSITION before the datapath reset");
    soft_reset(SOFT_DATAPATH);
    expect_reg(REG_STATUS, 32'h1 << ST_PACKET_ERROR, 32'hFFFFFFFF, "STATUS after the datapath reset");
    check_measurements_clear("measurements after the datapath reset");
    check_config("configuration after the datapath reset");
    wait (adc_index >= adc_count);
    adc_play = 1'b0;

    // ---- ADC reset with samples streaming and an overflow ----
    @(negedge core_clk);
    core_run = 1'b0;
    #(1500.0);
    core_run = 1'b1;
    core_wait(20);
    soft_reset(SOFT_ADC);
    expect_reg(REG_STATUS, 32'h1 << ST_PACKET_ERROR, 32'hFFFFFFFF, "STATUS after the ADC reset");
    check_config("configuration after the ADC reset");

    // ---- link reset in mid-traffic: a held dump is cut ----
    tx_stall_percent = 70;
    for (int n = 0; n < 8; n++)
      send_dump(marker_cells[n], 1, 3'b000);
    host_wait(6);
    send_write(REG_SOFT_RESET, SOFT_LINK);
    check_link_reset_dump(marker_i, marker_q);
    tx_stall_percent = 0;
    expect_reg(REG_STATUS, 32'h1 << ST_PACKET_ERROR, 32'hFFFFFFFF, "STATUS after the link reset");
    check_config("configuration after the link reset");

    // ---- all three together during an integration with an overflow ----
    arm_now(32'h00000001);
    start_zero_stream(2 * BLOCK_SAMPLES);
    wait (adc_index > 600);
    @(negedge core_clk);
    core_run = 1'b0;
    #(1500.0);
    core_run = 1'b1;
    core_wait(20);
    expect_reg(REG_STATUS, (32'h1 << ST_PACKET_ERROR) | (32'h1 << ST_ADC_OVERFLOW) | 32'h3, 32'hFFFFFFFF,
               "STATUS before the joint reset");
    soft_reset(SOFT_ADC | SOFT_DATAPATH | SOFT_LINK);
    expect_reg(REG_STATUS, 32'h1 << ST_PACKET_ERROR, 32'hFFFFFFFF, "STATUS after the joint soft reset");
    check_measurements_clear("measurements after the joint soft reset");
    check_config("configuration after the joint soft reset");
    wait (adc_index >= adc_count);
    adc_play = 1'b0;

    // ---- rst_n in mid-traffic ----
    arm_now(32'h00000003);
    start_zero_stream(2 * BLOCK_SAMPLES);
    wait (adc_index > 900);
    tx_stall_percent = 50;
    send_dump(marker_cells[0], 4, 3'b000);
    host_wait(8);
    reset_assert();
    adc_play = 1'b0;
    adc_idle = 15'h4000;
    #(RESET_NS / 2.0);
    if (irq !== 1'b0)
      fail("irq high during rst_n");
    send_read(REG_STATUS);
    #(RESET_NS / 2.0);
    reset_release();
    adc_idle = 15'h0;
    adc_ovr  = 1'b0;
    tx_stall_percent = 0;
    expect_header(16'h5200 | 16'(REG_STATUS));
    begin
      logic [15:0] low;
      logic [15:0] high;
      next_word(low);
      next_word(high);
      if ({high, low} !== 32'h0)
        fail($sformatf("first STATUS read after rst_n returned %04h%04h", high, low));
    end
    link_exempt = 1'b0;
    check_reset_values("register after rst_n");
    for (int n = 0; n < 8; n++)
      dump_cells(marker_cells[n], 1);
    for (int n = 0; n < 8; n++)
      if (seen_i[marker_cells[n]] !== marker_i[n] || seen_q[marker_cells[n]] !== marker_q[n])
        fail($sformatf("plane cell %0d changed by the resets", marker_cells[n]));

    // ---- rst_n swept across host, ADC and core clock phases ----
    reset_phase_sweep();

    // ---- rst_n during a soft reset ----
    reset_during_soft_reset();

    // ---- link reset at several phases with traffic in both directions ----
    for (int n = 0; n < 6; n++) begin
      write_reg(REG_CHIRP_START, $urandom);
      tx_stall_percent = 30;
      send_dump(marker_cells[n], 2, 3'b000);
      host_wait(n);
      #(n * 3.3);
      send_write(REG_SOFT_RESET, SOFT_LINK);
      link_soft_reset_access();
      tx_stall_percent = 0;
      check_config($sformatf("configuration after link reset %0d", n));
    end

    // the datapath still integrates after all of this
    case_saturates = 1'b1;
    run_case("saturate");
    case_saturates = 1'b0;
  endtask

  // After the link reset write, words of the cut dump may still arrive, but
  // only as a prefix of the dump in order and correct.
  task automatic check_link_reset_dump(input logic [31:0] values_i [0:7], input logic [31:0] values_q [0:7]);
    int first_word;
    bit seen;
    logic [15:0] expected [0:39];
    logic [31:0] value;
    first_word = tx_used;
    link_exempt = 1'b1;
    for (int n = 0; n < 8; n++) begin
      expected[5*n]   = 16'h4400;
      expected[5*n+1] = values_i[n][15:0];
      expected[5*n+2] = values_i[n][31:16];
      expected[5*n+3] = values_q[n][15:0];
      expected[5*n+4] = values_q[n][31:16];
    end
    wait_sent();
    wait_link_reset(seen);
    if (!seen)
      return;
    for (int n = first_word; n < tx_got; n++)
      if (n - first_word >= 40 || tx_words[n % LINK_SIZE] !== expected[n - first_word])
        fail($sformatf("word %0d before the link reset is %04h", n - first_word, tx_words[n % LINK_SIZE]));
    note($sformatf("link reset cut the dumps after %0d of 40 words", tx_got - first_word));
    tx_used = tx_got;
    ready_low_longest = 0;
    read_reg(REG_ID, value);
    if (value !== ID_VALUE)
      fail($sformatf("first read after the link reset returned %08h", value));
    if (ready_low_longest < 7)
      fail($sformatf("link reset held host_rx_ready low for only %0d host cycles", ready_low_longest));
    host_wait(2);
    link_exempt = 1'b0;
  endtask

  // In each pass rst_n falls while a write, a read and a dump cross the link,
  // after a different number of inbound bytes and at a different phase of
  // host_clk. The phases of adc_clk and core_clk drift against it from pass
  // to pass. Even passes mark every sample up to the release with adc_ovr and
  // expect OVERRANGE clear afterwards (no stale FIFO word). Odd passes mark
  // only the sample captured at the fifth adc_clk edge after the release and
  // expect OVERRANGE set (the FIFO takes samples again).
  task automatic reset_phase_sweep();
    logic [31:0] value;
    int start;
    bit late_mark;
    for (int pass = 0; pass < 48; pass++) begin
      late_mark = pass[0];
      adc_idle = late_mark ? 15'h0 : 15'h4000;
      tx_stall_percent = 25;
      start = rx_put;
      send_write(REG_CHIRP_RATE, 32'hC0DE0000 | pass);
      send_read(REG_CHIRP_RATE);
      send_dump(60 * 128, 3, 3'b000);
      wait (rx_sent >= start + 6 + (pass % 7));
      @(posedge host_clk);
      #(2.0 + (pass * 5.83) - 40.0 * $floor(pass * 5.83 / 40.0));
      reset_assert();
      #(RESET_NS / 2.0);
      send_read(REG_STATUS);
      #(RESET_NS / 2.0);
      reset_release();
      adc_idle = 15'h0;
      adc_ovr  = 1'b0;
      if (late_mark) begin
        repeat (3) @(posedge adc_clk);
        #(adc_drive_ns + 0.5);
        adc_idle = 15'h4000;
        @(posedge adc_clk);
        #(adc_drive_ns + 0.5);
        adc_idle = 15'h0;
      end
      tx_stall_percent = 0;
      expect_header(16'h5200 | 16'(REG_STATUS));
      begin
        logic [15:0] low;
        logic [15:0] high;
        next_word(low);
        next_word(high);
        value = {high, low};
      end
      link_exempt = 1'b0;
      if (!late_mark && value !== 32'h0)
        fail($sformatf("reset pass %0d: STATUS %08h after rst_n, a stale sample or flag survived", pass, value));
      if (late_mark) begin
        core_wait(30);
        read_reg(REG_STATUS, value);
        if (value !== (32'h1 << ST_OVERRANGE))
          fail($sformatf("reset pass %0d: STATUS %08h, the first sample after rst_n was lost", pass, value));
      end
      expect_reg(REG_CHIRP_RATE, 32'h0, 32'hFFFFFFFF, $sformatf("reset pass %0d", pass));
      expect_reg(REG_ID, ID_VALUE, 32'hFFFFFFFF, $sformatf("reset pass %0d", pass));
    end
  endtask

  // rst_n during the 32 cycles of a soft reset ends it: once the link is up
  // after rst_n, it stays up.
  task automatic reset_during_soft_reset();
    logic [31:0] value;
    for (int pass = 0; pass < 10; pass++) begin
      set_config_pattern();
      send_write(REG_SOFT_RESET, SOFT_ADC | SOFT_DATAPATH | SOFT_LINK);
      wait_sent();
      #(pass * 23.0);
      reset_assert();
      #(RESET_NS / 2.0);
      send_read(REG_ID);
      #(RESET_NS / 2.0);
      reset_release();
      expect_header(16'h5200);
      begin
        logic [15:0] low;
        logic [15:0] high;
        next_word(low);
        next_word(high);
        value = {high, low};
      end
      link_exempt = 1'b0;
      if (value !== ID_VALUE)
        fail($sformatf("soft reset pass %0d: first read after rst_n returned %08h", pass, value));
      ready_low_longest = 0;
      for (int n = 0; n < 6; n++)
        expect_reg(REG_CHIRP_START, 32'h0, 32'hFFFFFFFF, $sformatf("soft reset pass %0d", pass));
      if (ready_low_longest > 1)
        fail($sformatf("soft reset pass %0d: the link went back into reset after rst_n", pass));
    end
  endtask

  // ===========================================================================
  // Test: test-mode clocking
  // ===========================================================================

  // With test_mode high and scan_en low every domain runs from core_clk and
  // rst_n bypasses the reset synchronizers. Registers, the plane port, the
  // ADC FIFO, the parser and rst_n must work as in function. A write of all
  // three soft resets must leave the link, the configuration, STATUS and an
  // armed integration as they were.
  task automatic test_testmode();
    logic [31:0] value_i [0:15];
    logic [31:0] value_q [0:15];
    int cells [0:15];

    check_reset_values("reset value in test mode");
    write_expect(REG_CHIRP_START, 32'h89ABCDEF, 32'h89ABCDEF);
    write_expect(REG_KEPT_START, 32'd400, 32'd384);
    write_expect(REG_ROW_SHIFT, 32'd6, 32'd4);
    write_expect(REG_SWEEP_COUNT, 32'd0, 32'd1);
    write_expect(REG_LOOP_CONFIG, 32'hFFFFFFFF, 32'h0003FFFF);
    write_expect(REG_RAMP_GAIN, 32'h0000F00F, 32'h0000F00F);
    for (int n = 0; n < 16; n++) begin
      cells[n] = n * 517 % PLANE_CELLS;
      value_i[n] = $urandom;
      value_q[n] = $urandom;
      load_cell(cells[n], value_i[n], value_q[n]);
    end
    for (int n = 0; n < 16; n++)
      dump_cells(cells[n], 1);
    for (int n = 0; n < 16; n++)
      if (seen_i[cells[n]] !== value_i[n] || seen_q[cells[n]] !== value_q[n])
        fail($sformatf("test mode: cell %0d dumped wrong", cells[n]));

    queue_byte(8'h99);
    @(posedge adc_clk);
    adc_idle = 15'h4000;
    @(posedge adc_clk);
    #(adc_drive_ns + 0.5);
    adc_idle = 15'h0;
    core_wait(20);
    expect_reg(REG_STATUS, (32'h1 << ST_OVERRANGE) | (32'h1 << ST_PACKET_ERROR), 32'hFFFFFFFF,
               "STATUS in test mode");

    write_reg(REG_CONTROL, 32'h00000001);
    ready_low_longest = 0;
    send_write(REG_SOFT_RESET, SOFT_ADC | SOFT_DATAPATH | SOFT_LINK);
    expect_reg(REG_STATUS, (32'h1 << ST_OVERRANGE) | (32'h1 << ST_PACKET_ERROR) | (32'h1 << ST_ARMED),
               32'hFFFFFFFF, "STATUS after the soft resets in test mode");
    if (ready_low_longest > 2)
      fail($sformatf("test mode: host_rx_ready low for %0d host cycles after the soft resets", ready_low_longest));
    check_config("configuration after the soft resets in test mode");
    dump_cells(cells[5], 1);
    if (seen_i[cells[5]] !== value_i[5] || seen_q[cells[5]] !== value_q[5])
      fail("test mode: plane cell changed by the soft resets");

    chip_reset();
    check_reset_values("register after rst_n in test mode");
    dump_cells(cells[3], 1);
    if (seen_i[cells[3]] !== value_i[3] || seen_q[cells[3]] !== value_q[3])
      fail("test mode: plane cell changed by rst_n");
  endtask

  // ===========================================================================
  // Test: clock gating
  // ===========================================================================

  // The workload with a long idle gap before its trigger and with dumps
  // during the integration. Row 0 is final once block 0 has retired. Cells
  // of row 6 are preloaded and must read as the preload or as the model's
  // value, never as a mix.
  task automatic test_gating();
    int row0_final;
    int passes;
    int old_seen;
    int new_seen;
    int wrong;
    int plane_cell;
    logic [31:0] pre_i [0:7];
    logic [31:0] pre_q [0:7];
    logic [31:0] exp_i [0:7];
    logic [31:0] exp_q [0:7];
    bit found;

    load_case("workload");
    for (int d = 0; d < 8; d++) begin
      plane_cell = 6 * 128 + d * 16 + d;
      pre_i[d] = $urandom;
      pre_q[d] = $urandom;
      found = 1'b0;
      for (int n = 0; n < expect_count; n++)
        if (int'(expect_mem[n][79:64]) == plane_cell) begin
          exp_i[d] = expect_mem[n][63:32];
          exp_q[d] = expect_mem[n][31:0];
          found = 1'b1;
        end
      if (!found) begin
        fail($sformatf("gating: the workload writes no value for cell %0d", plane_cell));
        return;
      end
      load_cell(plane_cell, pre_i[d], pre_q[d]);
    end

    arm_case();
    core_wait(20);
    expect_gates_closed(2000, "armed before the trigger");
    play_delay_us   = 40.0;
    case_background = 1'b1;
    play_case();
    play_delay_us   = 0.0;
    case_background = 1'b0;
    check_block_gates();

    row0_final = int'(trig_mem[0]) + BLOCK_SAMPLES + 2200;
    wait (adc_index >= row0_final);
    passes = 0;
    old_seen = 0;
    new_seen = 0;
    while (adc_index < adc_count - 2500) begin
      dump_cells(0, 128);
      wrong = 0;
      for (int n = 0; n < expect_count && expect_mem[n][79:64] < 16'd128; n++)
        if (seen_i[expect_mem[n][79:64]] !== expect_mem[n][63:32] ||
            seen_q[expect_mem[n][79:64]] !== expect_mem[n][31:0])
          wrong = wrong + 1;
      if (wrong > 0)
        fail($sformatf("gating: dump %0d of row 0 during the integration has %0d wrong cells", passes, wrong));
      for (int d = 0; d < 8; d++) begin
        plane_cell = 6 * 128 + d * 16 + d;
        dump_cells(plane_cell, 1);
        if (seen_i[plane_cell] === pre_i[d] && seen_q[plane_cell] === pre_q[d])
          old_seen = old_seen + 1;
        else if (seen_i[plane_cell] === exp_i[d] && seen_q[plane_cell] === exp_q[d])
          new_seen = new_seen + 1;
        else
          fail($sformatf("gating: cell %0d read %08h %08h, neither its old nor its new value",
                         plane_cell, seen_i[plane_cell], seen_q[plane_cell]));
      end
      passes = passes + 1;
    end
    note($sformatf("gating: %0d dumps during the integration, row 6 cells old %0d times, new %0d times",
                   passes, old_seen, new_seen));
    if (passes < 4 || old_seen == 0 || new_seen == 0)
      fail("gating: the dumps did not span the accumulation of row 6");

    finish_case_stream();
    check_case_status();
    check_plane("gating: dump after irq");
    check_bank_latency(1'b1);
  endtask

  // One block period from just after the swap of block 0, before any dump:
  // the front end runs in every cycle, the butterfly logic for one transform
  // and the crossbar once, from pass 9 to the block's retirement. The window
  // can end just after the next swap, so the butterfly's open cycles may come
  // in two stretches.
  task automatic check_block_gates();
    int period;
    period = int'(BLOCK_SAMPLES * adc_period / core_period);
    wait (adc_index >= int'(trig_mem[0]) + BLOCK_SAMPLES + 100);
    gate_window(period);
    if (!gates_seen)
      return;
    note($sformatf("gating: in %0d cycles the gates were open %0d, %0d and %0d cycles, at most %0d, %0d and %0d in a row",
                   period, window_open[0], window_open[1], window_open[2],
                   window_burst[0], window_burst[1], window_burst[2]));
    if (window_open[gate_log::FRONTEND] != period)
      fail($sformatf("front-end clock gate open in %0d of %0d cycles of a sweep", window_open[gate_log::FRONTEND],
                     period));
    if (window_open[gate_log::BUTTERFLY] < 2000 || window_open[gate_log::BUTTERFLY] > 2800 ||
        window_quiet[gate_log::BUTTERFLY] < 400)
      fail($sformatf("butterfly clock gate open %0d cycles and closed at most %0d in one block period",
                     window_open[gate_log::BUTTERFLY], window_quiet[gate_log::BUTTERFLY]));
    if (window_open[gate_log::ACCUM] < 128 || window_open[gate_log::ACCUM] > 1000 ||
        window_burst[gate_log::ACCUM] != window_open[gate_log::ACCUM])
      fail($sformatf("crossbar clock gate open %0d cycles, at most %0d in a row, in one block period",
                     window_open[gate_log::ACCUM], window_burst[gate_log::ACCUM]));
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin : test_sequence
    string test;
    int seed;
    shadow_reset();
    for (int i = 0; i < 256; i++)
      writes_pending[i] = 1'b0;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      core_phase = 0.7 + (seed % 7) * 1.1;
      adc_phase  = 2.3 + (seed % 5) * 2.9;
      host_phase = 9.1 + (seed % 3) * 8.7;
    end
    void'($urandom(seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    test_mode = $test$plusargs("test=testmode");

    case (test)
      "workload", "drift", "rows", "starts", "gating": watchdog_us = 2500.0;
      "host":    watchdog_us = 2500.0;
      "errors":  watchdog_us = 2500.0;
      "resets":  watchdog_us = 1200.0;
      "limits":  watchdog_us = 6000.0;
      "testmode": watchdog_us = 400.0;
      default:   watchdog_us = 2500.0;
    endcase

    #(1.0);
    chip_reset();
    link_checked = 1'b1;
    check_gate_cells();
    note({"test ", test});

    case (test)
      "workload":       test_workload();
      "backpressure":   test_backpressure();
      "drift":          test_drift();
      "rows": begin
        run_case("rows_n1_one");
        run_case("rows_n1");
        run_case("rows_n4");
      end
      "starts": begin
        run_case("starts");
        run_case("last_bin");
      end
      "host":           test_host();
      "errors":         test_errors();
      "resets":         test_resets();
      "limits":         test_limits();
      "testmode":       test_testmode();
      "gating":         test_gating();
      default:          fail({"unknown test ", test});
    endcase

    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
