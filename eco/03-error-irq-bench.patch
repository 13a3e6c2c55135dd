--- a/tb/badlands_tb.sv
+++ b/tb/badlands_tb.sv
@@ -58,6 +58,7 @@
   localparam int ST_ADC_OVERFLOW = 5;
   localparam int ST_PACKET_ERROR = 6;
   localparam logic [31:0] STICKY = 32'h0000005C;
+  localparam logic [31:0] ERROR_ENABLES = 32'h00000078;  // CONTROL[6:3], each at its source's STATUS bit
 
   localparam int SOFT_ADC      = 1;
   localparam int SOFT_DATAPATH = 2;
@@ -510,7 +511,7 @@
 
   function automatic logic [31:0] stored_value(input logic [7:0] address, input logic [31:0] data);
     case (address)
-      REG_CONTROL:     return {29'b0, data[2:1], 1'b0};
+      REG_CONTROL:     return {25'b0, data[6:1], 1'b0};
       REG_CHIRP_START: return data;
       REG_CHIRP_RATE:  return data;
       REG_KEPT_START:  return (data[8:0] > 9'd384) ? 32'd384 : {23'b0, data[8:0]};
@@ -545,6 +546,75 @@
   endtask
 
   // ===========================================================================
+  // Interrupt
+  // ===========================================================================
+
+  int  irq_rises   = 0;
+  int  irq_falls   = 0;
+  real irq_rise_ns = 0.0;
+  real irq_fall_ns = 0.0;
+
+  always @(irq) begin : irq_watch
+    if (irq === 1'b1) begin
+      irq_rises   = irq_rises + 1;
+      irq_rise_ns = $realtime;
+    end else if (irq === 1'b0) begin
+      irq_falls   = irq_falls + 1;
+      irq_fall_ns = $realtime;
+    end
+  end
+
+  // irq one core cycle after STATUS and CONTROL hold these values
+  function automatic logic irq_rule(input logic [31:0] status, input logic [31:0] control);
+    return (status[ST_DONE] & control[1]) | (|(status[6:3] & control[6:3]));
+  endfunction
+
+  task automatic expect_flags(input logic [31:0] status, input logic level, input string when);
+    expect_reg(REG_STATUS, status, 32'hFFFFFFFF, when);
+    if (irq !== level)
+      fail($sformatf("%s: irq is %b, expected %b", when, irq, level));
+  endtask
+
+  // Waits for the host_clk edge after which a six-byte packet has its last
+  // byte taken 2.0 to 3.5 ns after a rising edge of core_clk. The link then
+  // takes the same number of core cycles for every such packet, although
+  // the two clocks are unrelated.
+  task automatic align_to_core();
+    real last;
+    real offset;
+    do begin
+      @(host_tick);
+      last   = $realtime + 6.0 * host_period - (core_phase + core_period / 2.0);
+      offset = last - core_period * $floor(last / core_period);
+    end while (offset < 2.0 || offset > 3.5);
+  endtask
+
+  // Core cycles from the edge that takes the last byte of a register write
+  // to the next change of irq, or -1 where irq holds for 64 cycles. Outside
+  // test mode the write is aligned to core_clk first.
+  task automatic irq_after_write(input logic [7:0] address, input logic [31:0] data, output int cycles);
+    int  rises;
+    int  falls;
+    real taken;
+    wait_sent();
+    if (!test_mode)
+      align_to_core();
+    rises = irq_rises;
+    falls = irq_falls;
+    write_reg(address, data);
+    wait_sent();
+    taken = $realtime;
+    cycles = -1;
+    for (int n = 0; n < 64 && cycles < 0; n++) begin
+      core_wait(1);
+      if (irq_rises != rises)
+        cycles = $rtoi((irq_rise_ns - taken) / core_period + 0.5);
+      else if (irq_falls != falls)
+        cycles = $rtoi((irq_fall_ns - taken) / core_period + 0.5);
+    end
+  endtask
+
+  // ===========================================================================
   // ADC driver
   // ===========================================================================
 
@@ -847,6 +917,7 @@
   real play_delay_us   = 0.0;      // idle ADC time between the arm and the stream
   bit  case_saturates  = 1'b0;
   bit  case_background = 1'b0;     // the sequence does other work while the case plays
+  logic [31:0] arm_enables = '0;   // error interrupt enables added to the arming write
   bit  adc_stop_at_end = 1'b0;     // adc_clk stops right after the last sample
 
   task automatic preload_plane();
@@ -872,7 +943,7 @@
         write_reg(reg_mem[w][39:32], reg_mem[w][31:0]);
     for (int e = 0; e < pre_arm_count; e++)
       write_reg(pre_arm[e][39:32], pre_arm[e][31:0]);
-    write_reg(REG_CONTROL, reg_mem[last][31:0]);
+    write_reg(REG_CONTROL, reg_mem[last][31:0] | arm_enables);
     read_reg(REG_STATUS, status);
     if (status[ST_ARMED] !== 1'b1 || status[ST_RUNNING] !== 1'b0 || status[ST_DONE] !== 1'b0)
       fail($sformatf("case %s: STATUS %08h after the arm", case_name, status));
@@ -993,11 +1064,12 @@
 
   task automatic check_case_status();
     logic [31:0] status;
+    logic [31:0] expected;
     logic [31:0] control;
     logic [31:0] sweeps;
     bit ends;
     bit overrange;
-    control = case_register(REG_CONTROL);
+    control = case_register(REG_CONTROL) | arm_enables;
     sweeps  = case_register(REG_SWEEP_COUNT);
     ends    = trig_count > int'(sweeps);
     overrange = 1'b0;
@@ -1014,8 +1086,12 @@
       fail($sformatf("case %s: OVERRANGE is %b, expected %b", case_name, status[ST_OVERRANGE], overrange));
     if (status[ST_ADC_OVERFLOW] !== 1'b0 || status[ST_PACKET_ERROR] !== 1'b0)
       fail($sformatf("case %s: STATUS %08h shows an overflow or packet error", case_name, status));
-    if (irq !== (ends && control[1]))
-      fail($sformatf("case %s: irq is %b, expected %b", case_name, irq, ends && control[1]));
+    expected = '0;
+    expected[ST_DONE]      = ends;
+    expected[ST_SATURATED] = case_saturates;
+    expected[ST_OVERRANGE] = overrange;
+    if (irq !== irq_rule(expected, control))
+      fail($sformatf("case %s: irq is %b, expected %b", case_name, irq, irq_rule(expected, control)));
   endtask
 
   // A whole model case: arm, stream, then status, measurements and plane.
@@ -1252,7 +1328,10 @@
 
     // read and write, field widths and clamps
     write_expect(REG_CONTROL, 32'h00000006, 32'h00000006);
-    write_expect(REG_CONTROL, 32'hFFFFFFF8, 32'h00000000);
+    write_expect(REG_CONTROL, 32'hFFFFFFF8, 32'h00000078);
+    for (int b = ST_SATURATED; b <= ST_PACKET_ERROR; b++)
+      write_expect(REG_CONTROL, 32'h1 << b, 32'h1 << b);
+    write_expect(REG_CONTROL, 32'hFFFFFF86, 32'h00000006);
     write_expect(REG_CONTROL, 32'h00000002, 32'h00000002);
     write_expect(REG_CHIRP_START, 32'hA5C31E77, 32'hA5C31E77);
     write_expect(REG_CHIRP_START, 32'h5A3CE188, 32'h5A3CE188);
@@ -1312,6 +1391,8 @@
     if (value !== shadow[REG_CHIRP_START])
       fail($sformatf("read after unknown command bytes returned %08h", value));
     expect_reg(REG_STATUS, 32'h1 << ST_PACKET_ERROR, 32'hFFFFFFFF, "PACKET_ERROR after unknown bytes");
+    if (irq !== 1'b0)
+      fail("irq high with PACKET_ERROR and its enable clear");
     write_reg(REG_STATUS, 32'h1 << ST_PACKET_ERROR);
     expect_reg(REG_STATUS, 32'h0, 32'hFFFFFFFF, "PACKET_ERROR after its clear");
     queue_byte(8'h58);
@@ -1462,14 +1543,35 @@
     write_reg(REG_STATUS, 32'h1 << ST_OVERRANGE);
     expect_reg(REG_STATUS, 32'h0, 32'hFFFFFFFF, "OVERRANGE after its clear");
 
-    // saturation with preloads near full scale and CONTINUE
+    // saturation with preloads near full scale and CONTINUE, with the
+    // SATURATED enable set at the arm
     case_saturates = 1'b1;
+    arm_enables = 32'h1 << ST_SATURATED;
     run_case("saturate");
+    arm_enables = '0;
     case_saturates = 1'b0;
+    saturated_irq();
     write_reg(REG_STATUS, STICKY);
 
     test_trigger_mid_block();
     test_arm_mid_block();
+    test_error_irq();
+  endtask
+
+  // DONE and SATURATED from the saturation case, each enable alone
+  task automatic saturated_irq();
+    logic [31:0] flags;
+    flags = (32'h1 << ST_DONE) | (32'h1 << ST_SATURATED);
+    write_reg(REG_CONTROL, ERROR_ENABLES & ~(32'h1 << ST_SATURATED));
+    expect_flags(flags, 1'b0, "SATURATED and DONE, neither enabled");
+    write_reg(REG_CONTROL, 32'h1 << ST_SATURATED);
+    expect_flags(flags, 1'b1, "SATURATED enable written while SATURATED is set");
+    write_reg(REG_CONTROL, (32'h1 << ST_SATURATED) | 32'h2);
+    write_reg(REG_STATUS, 32'h1 << ST_DONE);
+    expect_flags(32'h1 << ST_SATURATED, 1'b1, "DONE cleared with SATURATED enabled");
+    write_reg(REG_STATUS, 32'h1 << ST_SATURATED);
+    expect_flags(32'h0, 1'b0, "SATURATED cleared");
+    write_reg(REG_CONTROL, 32'h0);
   endtask
 
   // The workload stream is cut in the middle of block 5 by a trigger that
@@ -1620,6 +1722,284 @@
   endtask
 
   // ===========================================================================
+  // Test: error interrupt
+  // ===========================================================================
+
+  // One sweep of the given sample word ended by a second trigger, so that
+  // DONE rises without a block.
+  task automatic end_integration(input logic [31:0] control, input logic [15:0] sample);
+    write_reg(REG_SWEEP_COUNT, 32'd1);
+    arm_now(control | 32'h1);
+    for (int i = 0; i < 200; i++)
+      adc_mem[i] = sample;
+    adc_count   = 200;
+    trig_mem[0] = 16;
+    trig_mem[1] = 120;
+    trig_count  = 2;
+    writes_pending[0] = 1'b0;
+    writes_pending[1] = 1'b0;
+    adc_clock_start();
+    @(posedge adc_clk);
+    adc_index = 0;
+    trig_next = 0;
+    adc_play  = 1'b1;
+    wait (adc_index >= adc_count);
+    core_wait(200);
+    adc_play = 1'b0;
+  endtask
+
+  // An unknown command byte, one sample with adc_ovr, or the core clock
+  // stopped while samples keep coming. The last two wait until every packet
+  // sent so far has run, since an ADC reset still queued would undo them.
+  task automatic raise_error(input int source);
+    if (source != ST_PACKET_ERROR)
+      expect_reg(REG_ID, ID_VALUE, 32'hFFFFFFFF, "read before an error is raised");
+    case (source)
+      ST_PACKET_ERROR: queue_byte(8'hF2);
+      ST_OVERRANGE: begin
+        @(posedge adc_clk);
+        adc_idle = 15'h4000;
+        @(posedge adc_clk);
+        #(adc_drive_ns + 0.5);
+        adc_idle = 15'h0;
+        core_wait(40);
+      end
+      ST_ADC_OVERFLOW: begin
+        @(negedge core_clk);
+        core_run = 1'b0;
+        #(2000.0);
+        core_run = 1'b1;
+        core_wait(40);
+      end
+      default: fail($sformatf("no way to raise STATUS bit %0d", source));
+    endcase
+  endtask
+
+  // A write of 1, or the ADC reset for ADC_OVERFLOW
+  task automatic clear_error(input int source);
+    if (source == ST_ADC_OVERFLOW)
+      soft_reset(SOFT_ADC);
+    else
+      write_reg(REG_STATUS, 32'h1 << source);
+  endtask
+
+  task automatic test_error_irq();
+    int sources [0:2];
+    int reference;
+    int cycles;
+    int falls;
+    int kept;
+    logic [31:0] source;
+    logic [31:0] overrange;
+    logic [31:0] overflow;
+    logic [31:0] packet;
+    logic [31:0] done;
+
+    overrange = 32'h1 << ST_OVERRANGE;
+    overflow  = 32'h1 << ST_ADC_OVERFLOW;
+    packet    = 32'h1 << ST_PACKET_ERROR;
+    done      = 32'h1 << ST_DONE;
+    adc_clock_start();
+    write_reg(REG_STATUS, STICKY);
+
+    // Writes aligned to core_clk move irq a fixed number of cycles after
+    // their last byte. The fall on a DONE clear, as in release 1.0, is the
+    // reference for every rise and fall below.
+    end_integration(32'h2, 16'h0);
+    expect_flags(done, 1'b1, "DONE with IRQ_ENABLE");
+    irq_after_write(REG_STATUS, done, reference);
+    if (reference < 1 || reference > 16)
+      fail($sformatf("irq changed %0d cycles after a DONE clear", reference));
+    note($sformatf("irq moves %0d core cycles after the last byte of an aligned write", reference));
+
+    // Each source with every enable but its own, then its own written while
+    // it is active, then set before it rises, then cleared while it is
+    // active. Each rise and fall comes one cycle after its write executes.
+    sources = '{ST_PACKET_ERROR, ST_OVERRANGE, ST_ADC_OVERFLOW};
+    foreach (sources[n]) begin
+      source = 32'h1 << sources[n];
+      write_reg(REG_CONTROL, (ERROR_ENABLES & ~source) | 32'h2);
+      raise_error(sources[n]);
+      expect_flags(source, 1'b0, $sformatf("STATUS bit %0d with every enable but its own", sources[n]));
+      irq_after_write(REG_CONTROL, source, cycles);
+      if (cycles != reference || irq !== 1'b1)
+        fail($sformatf("STATUS bit %0d: irq rose %0d cycles after its enable, %0d expected", sources[n], cycles,
+                       reference));
+      expect_reg(REG_CONTROL, source, 32'hFFFFFFFF, "one error enable");
+      if (sources[n] == ST_ADC_OVERFLOW)
+        irq_after_write(REG_SOFT_RESET, SOFT_ADC, cycles);
+      else
+        irq_after_write(REG_STATUS, source, cycles);
+      if (cycles != reference)
+        fail($sformatf("STATUS bit %0d: irq fell %0d cycles after its clear, %0d expected", sources[n], cycles,
+                       reference));
+      expect_flags(32'h0, 1'b0, $sformatf("STATUS bit %0d cleared with its enable set", sources[n]));
+      raise_error(sources[n]);
+      expect_flags(source, 1'b1, $sformatf("STATUS bit %0d raised with its enable set", sources[n]));
+      irq_after_write(REG_CONTROL, 32'h0, cycles);
+      if (cycles != reference)
+        fail($sformatf("STATUS bit %0d: irq fell %0d cycles after its enable was cleared, %0d expected", sources[n],
+                       cycles, reference));
+      expect_flags(source, 1'b0, $sformatf("enable of active STATUS bit %0d cleared", sources[n]));
+      clear_error(sources[n]);
+    end
+
+    // irq holds while an enabled source is left and falls after the last
+    write_reg(REG_CONTROL, ERROR_ENABLES);
+    raise_error(ST_ADC_OVERFLOW);
+    raise_error(ST_OVERRANGE);
+    raise_error(ST_PACKET_ERROR);
+    expect_flags(overflow | overrange | packet, 1'b1, "three sources enabled");
+    falls = irq_falls;
+    irq_after_write(REG_STATUS, overrange, cycles);
+    if (cycles >= 0)
+      fail("irq moved when OVERRANGE was cleared with two enabled sources left");
+    irq_after_write(REG_STATUS, packet, cycles);
+    if (cycles >= 0 || irq_falls != falls)
+      fail("irq moved when PACKET_ERROR was cleared with ADC_OVERFLOW left");
+    irq_after_write(REG_SOFT_RESET, SOFT_ADC, cycles);
+    if (cycles != reference)
+      fail($sformatf("irq fell %0d cycles after the ADC reset cleared the last source, %0d expected", cycles,
+                     reference));
+    expect_flags(32'h0, 1'b0, "every source cleared");
+
+    // DONE without IRQ_ENABLE raises nothing with every error enable set,
+    // and clearing it leaves irq to an enabled source
+    end_integration(ERROR_ENABLES, 16'h0);
+    expect_flags(done, 1'b0, "DONE with only the error enables");
+    raise_error(ST_PACKET_ERROR);
+    expect_flags(done | packet, 1'b1, "DONE and PACKET_ERROR, the second enabled");
+    irq_after_write(REG_STATUS, done, cycles);
+    if (cycles >= 0)
+      fail("irq moved when DONE was cleared with PACKET_ERROR enabled");
+    write_reg(REG_STATUS, packet);
+    expect_flags(32'h0, 1'b0, "PACKET_ERROR cleared after DONE");
+
+    // DONE with IRQ_ENABLE and no error enable ignores the sources
+    end_integration(32'h2, 16'h0);
+    raise_error(ST_PACKET_ERROR);
+    expect_flags(done | packet, 1'b1, "DONE with IRQ_ENABLE alone");
+    write_reg(REG_STATUS, done);
+    expect_flags(packet, 1'b0, "DONE cleared, PACKET_ERROR not enabled");
+    write_reg(REG_STATUS, packet);
+
+    // A persistent overrange is masked by its own enable while the other
+    // sources and DONE still raise irq. Its clear is undone by the next word.
+    adc_idle = 15'h4000;
+    write_reg(REG_CONTROL, (ERROR_ENABLES & ~overrange) | 32'h2);
+    core_wait(40);
+    write_reg(REG_STATUS, overrange);
+    expect_flags(overrange, 1'b0, "persistent OVERRANGE after its clear, not enabled");
+    raise_error(ST_PACKET_ERROR);
+    expect_flags(overrange | packet, 1'b1, "PACKET_ERROR beside a masked overrange");
+    write_reg(REG_STATUS, packet);
+    expect_flags(overrange, 1'b0, "PACKET_ERROR cleared beside a masked overrange");
+    end_integration((ERROR_ENABLES & ~overrange) | 32'h2, 16'h4000);
+    expect_flags(overrange | done, 1'b1, "DONE beside a masked overrange");
+    write_reg(REG_STATUS, done);
+    expect_flags(overrange, 1'b0, "DONE cleared beside a masked overrange");
+
+    // A set in the cycle of its clear wins. With a word with adc_ovr in two
+    // of every three core cycles, a clear that meets one leaves irq up, and
+    // one that does not drops irq for exactly one core cycle.
+    write_reg(REG_CONTROL, overrange);
+    expect_flags(overrange, 1'b1, "persistent OVERRANGE enabled");
+    kept = 0;
+    for (int n = 0; n < 16; n++) begin
+      falls = irq_falls;
+      write_reg(REG_STATUS, overrange);
+      wait_sent();
+      core_wait(24 + n % 5);
+      if (irq_falls == falls)
+        kept = kept + 1;
+      else if (irq_falls != falls + 1 || irq !== 1'b1 || irq_rise_ns - irq_fall_ns > core_period + 0.01 ||
+               irq_rise_ns - irq_fall_ns < core_period - 0.01)
+        fail($sformatf("clear %0d of a persistent OVERRANGE: irq fell %0d times, low for %0.2f ns", n,
+                       irq_falls - falls, irq_rise_ns - irq_fall_ns));
+    end
+    note($sformatf("persistent OVERRANGE: %0d of 16 clears met a set and left irq up", kept));
+    if (kept == 0)
+      fail("no clear of a persistent OVERRANGE met a set, or the clear won");
+    adc_idle = 15'h0;
+    core_wait(40);
+    write_reg(REG_STATUS, overrange);
+    expect_flags(32'h0, 1'b0, "OVERRANGE cleared after adc_ovr fell");
+
+    // An ADC overflow stays until the ADC reset and is masked by its own
+    // enable, while the other sources and DONE still raise irq
+    raise_error(ST_ADC_OVERFLOW);
+    write_reg(REG_CONTROL, (ERROR_ENABLES & ~overflow) | 32'h2);
+    write_reg(REG_STATUS, 32'hFFFFFFFF);
+    expect_flags(overflow, 1'b0, "ADC_OVERFLOW after a write of 1, not enabled");
+    raise_error(ST_PACKET_ERROR);
+    expect_flags(overflow | packet, 1'b1, "PACKET_ERROR beside a masked overflow");
+    write_reg(REG_STATUS, packet);
+    raise_error(ST_OVERRANGE);
+    expect_flags(overflow | overrange, 1'b1, "OVERRANGE beside a masked overflow");
+    write_reg(REG_STATUS, overrange);
+    end_integration((ERROR_ENABLES & ~overflow) | 32'h2, 16'h0);
+    expect_flags(overflow | done, 1'b1, "DONE beside a masked overflow");
+    write_reg(REG_STATUS, done);
+    expect_flags(overflow, 1'b0, "DONE cleared beside a masked overflow");
+
+    // the datapath and link resets keep it and irq, the ADC reset ends both
+    write_reg(REG_CONTROL, overflow);
+    expect_flags(overflow, 1'b1, "ADC_OVERFLOW enabled");
+    falls = irq_falls;
+    soft_reset(SOFT_DATAPATH);
+    expect_flags(overflow, 1'b1, "ADC_OVERFLOW enabled after the datapath reset");
+    soft_reset(SOFT_LINK);
+    expect_flags(overflow, 1'b1, "ADC_OVERFLOW enabled after the link reset");
+    if (irq_falls != falls)
+      fail("irq fell in a datapath or link reset with ADC_OVERFLOW enabled");
+    soft_reset(SOFT_ADC);
+    expect_flags(32'h0, 1'b0, "ADC_OVERFLOW enabled after the ADC reset");
+    expect_reg(REG_CONTROL, overflow, 32'hFFFFFFFF, "enable after the three soft resets");
+    write_reg(REG_CONTROL, 32'h0);
+    note("error interrupt checked");
+  endtask
+
+  // In test mode every domain runs on core_clk, so the cycles from the last
+  // byte of a write to irq are fixed. A rise on an enable, a fall on the
+  // clear of the last enabled source and a fall on its enable must all come
+  // as many cycles after the write as the fall on a DONE clear does.
+  task automatic testmode_error_irq();
+    int reference;
+    int cycles;
+    logic [31:0] overrange;
+    logic [31:0] packet;
+    overrange = 32'h1 << ST_OVERRANGE;
+    packet    = 32'h1 << ST_PACKET_ERROR;
+
+    write_reg(REG_STATUS, STICKY);
+    end_integration(32'h2, 16'h0);
+    expect_flags(32'h1 << ST_DONE, 1'b1, "test mode: DONE with IRQ_ENABLE");
+    irq_after_write(REG_STATUS, 32'h1 << ST_DONE, reference);
+    if (reference < 1)
+      fail($sformatf("test mode: irq change %0d cycles after the DONE clear", reference));
+
+    raise_error(ST_PACKET_ERROR);
+    raise_error(ST_OVERRANGE);
+    expect_flags(overrange | packet, 1'b0, "test mode: two sources, no enable");
+    irq_after_write(REG_CONTROL, overrange | packet, cycles);
+    if (cycles != reference)
+      fail($sformatf("test mode: irq rose %0d cycles after the enables, %0d after a DONE clear", cycles, reference));
+    irq_after_write(REG_STATUS, packet, cycles);
+    if (cycles != -1)
+      fail("test mode: irq moved when one of two enabled sources was cleared");
+    irq_after_write(REG_STATUS, overrange, cycles);
+    if (cycles != reference)
+      fail($sformatf("test mode: irq fell %0d cycles after the last clear, %0d after a DONE clear", cycles, reference));
+    raise_error(ST_PACKET_ERROR);
+    expect_flags(packet, 1'b1, "test mode: PACKET_ERROR enabled");
+    irq_after_write(REG_CONTROL, 32'h0, cycles);
+    if (cycles != reference)
+      fail($sformatf("test mode: irq fell %0d cycles after its enable, %0d after a DONE clear", cycles, reference));
+    write_reg(REG_STATUS, packet);
+    note($sformatf("test mode: irq moves %0d core cycles after the last byte of each write", reference));
+  endtask
+
+  // ===========================================================================
   // Test: integration limits
   // ===========================================================================
 
@@ -1896,13 +2276,15 @@
     wait (adc_index >= adc_count);
     adc_play = 1'b0;
 
-    // ---- rst_n in mid-traffic ----
-    arm_now(32'h00000003);
+    // ---- rst_n in mid-traffic, PACKET_ERROR enabled ----
+    arm_now(32'h00000003 | (32'h1 << ST_PACKET_ERROR));
     start_zero_stream(2 * BLOCK_SAMPLES);
     wait (adc_index > 900);
     tx_stall_percent = 50;
     send_dump(marker_cells[0], 4, 3'b000);
     host_wait(8);
+    if (irq !== 1'b1)
+      fail("irq low before rst_n with PACKET_ERROR set and enabled");
     reset_assert();
     adc_play = 1'b0;
     adc_idle = 15'h4000;
@@ -1955,6 +2337,72 @@
     case_saturates = 1'b1;
     run_case("saturate");
     case_saturates = 1'b0;
+
+    reset_error_enables();
+  endtask
+
+  // Each soft reset keeps the error enables, which the first access after it
+  // reads back, and irq stays up on PACKET_ERROR throughout. rst_n clears
+  // them, and a CONTROL write presented during rst_n takes effect after the
+  // release while every sample carries adc_ovr.
+  task automatic reset_error_enables();
+    int  resets [0:2];
+    int  falls;
+    bit  seen;
+    logic [15:0] low;
+    logic [15:0] high;
+
+    adc_clock_start();
+    write_reg(REG_STATUS, STICKY);
+    write_reg(REG_CONTROL, ERROR_ENABLES);
+    queue_byte(8'hF3);
+    expect_flags(32'h1 << ST_PACKET_ERROR, 1'b1, "PACKET_ERROR enabled before the soft resets");
+
+    resets = '{SOFT_ADC, SOFT_DATAPATH, SOFT_LINK};
+    falls = irq_falls;
+    foreach (resets[n]) begin
+      send_write(REG_SOFT_RESET, resets[n]);
+      if (resets[n] == SOFT_LINK) begin
+        link_exempt = 1'b1;
+        wait_sent();
+        wait_link_reset(seen);
+        if (!seen)
+          return;
+        tx_used = tx_got;
+      end
+      expect_reg(REG_CONTROL, ERROR_ENABLES, 32'hFFFFFFFF, $sformatf("first read after soft reset %0d", resets[n]));
+      if (resets[n] == SOFT_LINK) begin
+        host_wait(2);
+        link_exempt = 1'b0;
+      end
+      expect_flags(32'h1 << ST_PACKET_ERROR, 1'b1, $sformatf("PACKET_ERROR after soft reset %0d", resets[n]));
+    end
+    if (irq_falls != falls)
+      fail("irq fell during a soft reset with PACKET_ERROR set and enabled");
+
+    reset_assert();
+    adc_idle = 15'h4000;
+    #(RESET_NS / 2.0);
+    if (irq !== 1'b0)
+      fail("irq high during rst_n");
+    send_read(REG_CONTROL);
+    send_write(REG_CONTROL, 32'h1 << ST_OVERRANGE);
+    #(RESET_NS / 2.0);
+    reset_release();
+    shadow[REG_CONTROL] = 32'h1 << ST_OVERRANGE;
+    expect_header(16'h5200 | 16'(REG_CONTROL));
+    next_word(low);
+    next_word(high);
+    if ({high, low} !== 32'h0)
+      fail($sformatf("CONTROL %04h%04h in the first read after rst_n", high, low));
+    link_exempt = 1'b0;
+    core_wait(40);
+    expect_flags(32'h1 << ST_OVERRANGE, 1'b1, "OVERRANGE enabled by the first write after rst_n");
+    adc_idle = 15'h0;
+    core_wait(40);
+    write_reg(REG_STATUS, 32'h1 << ST_OVERRANGE);
+    expect_flags(32'h0, 1'b0, "OVERRANGE cleared after rst_n");
+    write_reg(REG_CONTROL, 32'h0);
   endtask
 
   // After the link reset write, words of the cut dump may still arrive, but
@@ -2095,6 +2543,7 @@
   // three soft resets must leave the link, the configuration, STATUS and an
   // armed integration as they were.
   task automatic test_testmode();
+    int falls;
     logic [31:0] value_i [0:15];
     logic [31:0] value_q [0:15];
     int cells [0:15];
@@ -2128,7 +2577,11 @@
     expect_reg(REG_STATUS, (32'h1 << ST_OVERRANGE) | (32'h1 << ST_PACKET_ERROR), 32'hFFFFFFFF,
                "STATUS in test mode");
 
-    write_reg(REG_CONTROL, 32'h00000001);
+    write_reg(REG_CONTROL, 32'h00000001 | (32'h1 << ST_OVERRANGE) | (32'h1 << ST_PACKET_ERROR));
+    expect_reg(REG_CONTROL, shadow[REG_CONTROL], 32'hFFFFFFFF, "test mode: CONTROL with two error enables");
+    if (irq !== 1'b1)
+      fail("test mode: irq low with OVERRANGE and PACKET_ERROR enabled");
+    falls = irq_falls;
     ready_low_longest = 0;
     send_write(REG_SOFT_RESET, SOFT_ADC | SOFT_DATAPATH | SOFT_LINK);
     expect_reg(REG_STATUS, (32'h1 << ST_OVERRANGE) | (32'h1 << ST_PACKET_ERROR) | (32'h1 << ST_ARMED),
@@ -2139,6 +2592,9 @@
     dump_cells(cells[5], 1);
     if (seen_i[cells[5]] !== value_i[5] || seen_q[cells[5]] !== value_q[5])
       fail("test mode: plane cell changed by the soft resets");
+    if (irq !== 1'b1 || irq_falls != falls)
+      fail("test mode: irq fell across the soft resets");
+    testmode_error_irq();
 
     chip_reset();
     check_reset_values("register after rst_n in test mode");
