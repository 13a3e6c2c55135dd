`timescale 1ns/1ps
// -----------------------------------------------------------------------------
// sram_models.v : kit SRAM macro models with planted faults
// -----------------------------------------------------------------------------

// =============================================================================
// Planted faults
// =============================================================================

// A fault is planted by +sram_fault1= to +sram_fault8=, each given as
// INSTANCE:KIND:FIELDS. INSTANCE is the name of the wrapper that holds the
// macro (u_bank3, u_fft_ram1), which matches a model whose path ends in
// INSTANCE.u_macro. Words and bits count from 0.
//
//   stuck:WORD:BIT:VALUE          the cell always holds VALUE
//   rise:WORD:BIT                 a write of 1 leaves a 0 in the cell
//   fall:WORD:BIT                 a write of 0 leaves a 1 in the cell
//   address:FROM:WORD             address FROM reaches WORD on every port
//   address_a:FROM:WORD           the same on port A alone
//   address_b:FROM:WORD           the same on port B alone
//   coupling:AGGRESSOR:VICTIM:BIT a write that raises BIT of the aggressor
//                                 word inverts BIT of the victim word
package sram_model_faults;

  localparam int LIMIT    = 8;

  localparam int STUCK    = 1;
  localparam int RISE     = 2;
  localparam int FALL     = 3;
  localparam int ADDRESS  = 4;
  localparam int COUPLING = 5;

  localparam int PORT_A   = 1;
  localparam int PORT_B   = 2;

  function automatic bit is_number(input string text);
    if (text.len() == 0)
      return 1'b0;
    for (int i = 0; i < text.len(); i++)
      if (text.getc(i) < "0" || text.getc(i) > "9")
        return 1'b0;
    return 1'b1;
  endfunction

  // Fault NUMBER of the plusargs where it names the macro at PATH, checked
  // against the macro's size. A fault that cannot be read stops the run.
  function automatic bit planted(input string path, input int number, input int words, input int bits,
                                 input int ports, output int kind, output int port_mask, output int word,
                                 output int other, output int bit_index, output int value);
    string text;
    string fields [6];
    string suffix;
    int    count;
    int    first;
    int    numbers [5];
    int    needed;

    kind      = 0;
    port_mask = 0;
    word      = 0;
    other     = 0;
    bit_index = 0;
    value     = 0;
    if (!$value$plusargs($sformatf("sram_fault%0d=%%s", number), text))
      return 1'b0;

    // fields between colons
    count = 0;
    first = 0;
    for (int i = 0; i <= text.len(); i++)
      if (i == text.len() || text.getc(i) == ":") begin
        if (count < 6)
          fields[count] = text.substr(first, i - 1);
        count = count + 1;
        first = i + 1;
      end

    suffix = {fields[0], ".u_macro.u_array"};
    if (path.len() < suffix.len() || path.substr(path.len() - suffix.len(), path.len() - 1) != suffix)
      return 1'b0;
    if (path.len() > suffix.len() && path.getc(path.len() - suffix.len() - 1) != ".")
      return 1'b0;

    case (fields[1])
      "stuck":     begin kind = STUCK;    needed = 5; end
      "rise":      begin kind = RISE;     needed = 4; end
      "fall":      begin kind = FALL;     needed = 4; end
      "address":   begin kind = ADDRESS;  needed = 4; port_mask = PORT_A | PORT_B; end
      "address_a": begin kind = ADDRESS;  needed = 4; port_mask = PORT_A; end
      "address_b": begin kind = ADDRESS;  needed = 4; port_mask = PORT_B; end
      "coupling":  begin kind = COUPLING; needed = 5; end
      default:     $fatal(1, "sram model %s: unknown fault kind in +sram_fault%0d=%s", path, number, text);
    endcase
    if (count != needed)
      $fatal(1, "sram model %s: +sram_fault%0d=%s needs %0d fields", path, number, text, needed);
    for (int f = 2; f < count; f++) begin
      if (!is_number(fields[f]))
        $fatal(1, "sram model %s: field '%s' of +sram_fault%0d is not a number", path, fields[f], number);
      numbers[f - 2] = fields[f].atoi();
    end

    word = numbers[0];
    case (kind)
      STUCK: begin
        bit_index = numbers[1];
        value     = numbers[2];
      end
      RISE, FALL: begin
        bit_index = numbers[1];
      end
      ADDRESS: begin
        other = numbers[1];
      end
      default: begin
        other     = numbers[1];
        bit_index = numbers[2];
      end
    endcase

    if (word >= words || other >= words || bit_index >= bits || value > 1 ||
        (kind == ADDRESS && (other == word || (fields[1] == "address_b" && ports < 2))) ||
        (kind == COUPLING && other == word))
      $fatal(1, "sram model %s: +sram_fault%0d=%s does not fit a macro of %0d words of %0d bits", path, number,
             text, words, bits);
    $display("sram model %s: fault %0d planted, %s", path, number, text);
    return 1'b1;
  endfunction

endpackage


// =============================================================================
// Memory array
// =============================================================================

// One array behind one or two ports, each with the kit's operations: a write
// under the bit mask, a read with REN, a write-through of the written data
// when both are set, and registered outputs that hold between reads.
module sram_model_array #(
  parameter ADDRESS_BITS = 10,
  parameter DATA_BITS    = 64,
  parameter PORTS        = 1
) (
  input                      a_clk,
  input                      a_men,
  input                      a_wen,
  input                      a_ren,
  input  [ADDRESS_BITS-1:0]  a_addr,
  input  [DATA_BITS-1:0]     a_din,
  input  [DATA_BITS-1:0]     a_bm,
  output [DATA_BITS-1:0]     a_dout,
  input                      b_clk,
  input                      b_men,
  input                      b_wen,
  input                      b_ren,
  input  [ADDRESS_BITS-1:0]  b_addr,
  input  [DATA_BITS-1:0]     b_din,
  input  [DATA_BITS-1:0]     b_bm,
  output [DATA_BITS-1:0]     b_dout
);

  localparam int WORDS = 2 ** ADDRESS_BITS;

  reg [DATA_BITS-1:0] memory [0:WORDS-1];
  reg [DATA_BITS-1:0] a_read;
  reg [DATA_BITS-1:0] b_read;

  assign a_dout = a_read;
  assign b_dout = b_read;

  // ---------------------------------------------------------------------------
  // Faults of this suffix
  // ---------------------------------------------------------------------------

  int faults = 0;
  int fault_kind   [sram_model_faults::LIMIT];
  int fault_ports  [sram_model_faults::LIMIT];
  int fault_word   [sram_model_faults::LIMIT];
  int fault_other  [sram_model_faults::LIMIT];
  int fault_bit    [sram_model_faults::LIMIT];
  int fault_value  [sram_model_faults::LIMIT];

  // %m is taken in a block that declares nothing, since some simulators name
  // a block that has declarations and add that name to the path
  string path;
  int    plant_kind;
  int    plant_ports;
  int    plant_word;
  int    plant_other;
  int    plant_bit;
  int    plant_value;

  initial begin
    path   = $sformatf("%m");
    faults = 0;
    for (int n = 1; n <= sram_model_faults::LIMIT; n++)
      if (sram_model_faults::planted(path, n, WORDS, DATA_BITS, PORTS, plant_kind, plant_ports, plant_word,
                                     plant_other, plant_bit, plant_value)) begin
        fault_kind[faults]  = plant_kind;
        fault_ports[faults] = plant_ports;
        fault_word[faults]  = plant_word;
        fault_other[faults] = plant_other;
        fault_bit[faults]   = plant_bit;
        fault_value[faults] = plant_value;
        faults = faults + 1;
      end
  end

  // Word that an address reaches from a port (1 for A, 2 for B)
  function automatic [ADDRESS_BITS-1:0] decode(input int port, input [ADDRESS_BITS-1:0] address);
    decode = address;
    for (int f = 0; f < faults; f++)
      if (fault_kind[f] == sram_model_faults::ADDRESS && (fault_ports[f] & port) != 0 &&
          address == ADDRESS_BITS'(fault_word[f]))
        decode = ADDRESS_BITS'(fault_other[f]);
  endfunction

  // What a word reads as, with its stuck cells
  function automatic [DATA_BITS-1:0] sensed(input [ADDRESS_BITS-1:0] word, input [DATA_BITS-1:0] data);
    sensed = data;
    for (int f = 0; f < faults; f++)
      if (fault_kind[f] == sram_model_faults::STUCK && word == ADDRESS_BITS'(fault_word[f]))
        sensed[fault_bit[f]] = fault_value[f][0];
  endfunction

  // What a write leaves in a word, with its stuck and transition cells
  function automatic [DATA_BITS-1:0] stored(input [ADDRESS_BITS-1:0] word, input [DATA_BITS-1:0] old,
                                            input [DATA_BITS-1:0] data);
    stored = data;
    for (int f = 0; f < faults; f++)
      if (word == ADDRESS_BITS'(fault_word[f]))
        case (fault_kind[f])
          sram_model_faults::RISE:
            if (old[fault_bit[f]] === 1'b0 && data[fault_bit[f]] === 1'b1)
              stored[fault_bit[f]] = 1'b0;
          sram_model_faults::FALL:
            if (old[fault_bit[f]] === 1'b1 && data[fault_bit[f]] === 1'b0)
              stored[fault_bit[f]] = 1'b1;
          default: ;
        endcase
    stored = sensed(word, stored);
  endfunction

  // A write, with the victims that it flips
  task automatic write_word(input [ADDRESS_BITS-1:0] word, input [DATA_BITS-1:0] data);
    reg [DATA_BITS-1:0] old;
    reg [DATA_BITS-1:0] victim;
    old = memory[word];
    memory[word] <= stored(word, old, data);
    for (int f = 0; f < faults; f++)
      if (fault_kind[f] == sram_model_faults::COUPLING && word == ADDRESS_BITS'(fault_word[f]) &&
          old[fault_bit[f]] === 1'b0 && data[fault_bit[f]] === 1'b1) begin
        victim = memory[fault_other[f]];
        victim[fault_bit[f]] = ~victim[fault_bit[f]];
        memory[fault_other[f]] <= sensed(ADDRESS_BITS'(fault_other[f]), victim);
      end
  endtask

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  // A macro without faults takes the short path, which keeps the bench as
  // fast as with the kit's models.
  always @(posedge a_clk) begin : port_a
    reg [ADDRESS_BITS-1:0] word;
    reg [DATA_BITS-1:0]    data;
    if (faults == 0) begin
      if (a_men == 1'b1 && a_wen == 1'b1) begin
        data = (memory[a_addr] & ~a_bm) | (a_din & a_bm);
        memory[a_addr] <= data;
        if (a_ren == 1'b1)
          a_read <= data;
      end else if (a_men == 1'b1 && a_ren == 1'b1) begin
        a_read <= memory[a_addr];
      end
    end else begin
      word = decode(sram_model_faults::PORT_A, a_addr);
      if (a_men == 1'b1 && a_wen == 1'b1) begin
        data = (memory[word] & ~a_bm) | (a_din & a_bm);
        write_word(word, data);
        if (a_ren == 1'b1)
          a_read <= data;
      end else if (a_men == 1'b1 && a_ren == 1'b1) begin
        a_read <= sensed(word, memory[word]);
      end
    end
  end

  generate
    if (PORTS > 1) begin : second_port
      always @(posedge b_clk) begin : port_b
        reg [ADDRESS_BITS-1:0] word;
        reg [DATA_BITS-1:0]    data;
        if (faults == 0) begin
          if (b_men == 1'b1 && b_wen == 1'b1) begin
            data = (memory[b_addr] & ~b_bm) | (b_din & b_bm);
            memory[b_addr] <= data;
            if (b_ren == 1'b1)
              b_read <= data;
          end else if (b_men == 1'b1 && b_ren == 1'b1) begin
            b_read <= memory[b_addr];
          end
        end else begin
          word = decode(sram_model_faults::PORT_B, b_addr);
          if (b_men == 1'b1 && b_wen == 1'b1) begin
            data = (memory[word] & ~b_bm) | (b_din & b_bm);
            write_word(word, data);
            if (b_ren == 1'b1)
              b_read <= data;
          end else if (b_men == 1'b1 && b_ren == 1'b1) begin
            b_read <= sensed(word, memory[word]);
          end
        end
      end
    end
  endgenerate

endmodule


// =============================================================================
// Single-port 1024x64
// =============================================================================

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [9:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [9:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  // BIST pins replace the functional ones while A_BIST_EN is high
  wire        bist = (A_BIST_EN == 1'b1);
  wire        clk  = bist ? A_BIST_CLK  : A_CLK;
  wire        men  = bist ? A_BIST_MEN  : A_MEN;
  wire        wen  = bist ? A_BIST_WEN  : A_WEN;
  wire        ren  = bist ? A_BIST_REN  : A_REN;
  wire [9:0]  addr = bist ? A_BIST_ADDR : A_ADDR;
  wire [63:0] din  = bist ? A_BIST_DIN  : A_DIN;
  wire [63:0] bm   = bist ? A_BIST_BM   : A_BM;

  sram_model_array #(
    .ADDRESS_BITS (10),
    .DATA_BITS    (64),
    .PORTS        (1)
  ) u_array (
    .a_clk  (clk),
    .a_men  (men),
    .a_wen  (wen),
    .a_ren  (ren),
    .a_addr (addr),
    .a_din  (din),
    .a_bm   (bm),
    .a_dout (A_DOUT),
    .b_clk  (1'b0),
    .b_men  (1'b0),
    .b_wen  (1'b0),
    .b_ren  (1'b0),
    .b_addr (10'd0),
    .b_din  (64'd0),
    .b_bm   (64'd0),
    .b_dout ()
  );

endmodule


// =============================================================================
// Two-port 256x32
// =============================================================================

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM,
  input         B_CLK,
  input         B_MEN,
  input         B_WEN,
  input         B_REN,
  input  [7:0]  B_ADDR,
  input  [31:0] B_DIN,
  input         B_DLY,
  output [31:0] B_DOUT,
  input  [31:0] B_BM,
  input         B_BIST_CLK,
  input         B_BIST_EN,
  input         B_BIST_MEN,
  input         B_BIST_WEN,
  input         B_BIST_REN,
  input  [7:0]  B_BIST_ADDR,
  input  [31:0] B_BIST_DIN,
  input  [31:0] B_BIST_BM
);

  // BIST pins replace the functional ones of a port while its BIST_EN is high
  wire        a_bist = (A_BIST_EN == 1'b1);
  wire        a_clk  = a_bist ? A_BIST_CLK  : A_CLK;
  wire        a_men  = a_bist ? A_BIST_MEN  : A_MEN;
  wire        a_wen  = a_bist ? A_BIST_WEN  : A_WEN;
  wire        a_ren  = a_bist ? A_BIST_REN  : A_REN;
  wire [7:0]  a_addr = a_bist ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din  = a_bist ? A_BIST_DIN  : A_DIN;
  wire [31:0] a_bm   = a_bist ? A_BIST_BM   : A_BM;

  wire        b_bist = (B_BIST_EN == 1'b1);
  wire        b_clk  = b_bist ? B_BIST_CLK  : B_CLK;
  wire        b_men  = b_bist ? B_BIST_MEN  : B_MEN;
  wire        b_wen  = b_bist ? B_BIST_WEN  : B_WEN;
  wire        b_ren  = b_bist ? B_BIST_REN  : B_REN;
  wire [7:0]  b_addr = b_bist ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din  = b_bist ? B_BIST_DIN  : B_DIN;
  wire [31:0] b_bm   = b_bist ? B_BIST_BM   : B_BM;

  sram_model_array #(
    .ADDRESS_BITS (8),
    .DATA_BITS    (32),
    .PORTS        (2)
  ) u_array (
    .a_clk  (a_clk),
    .a_men  (a_men),
    .a_wen  (a_wen),
    .a_ren  (a_ren),
    .a_addr (a_addr),
    .a_din  (a_din),
    .a_bm   (a_bm),
    .a_dout (A_DOUT),
    .b_clk  (b_clk),
    .b_men  (b_men),
    .b_wen  (b_wen),
    .b_ren  (b_ren),
    .b_addr (b_addr),
    .b_din  (b_din),
    .b_bm   (b_bm),
    .b_dout (B_DOUT)
  );

endmodule
