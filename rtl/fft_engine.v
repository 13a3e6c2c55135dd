// -----------------------------------------------------------------------------
// fft_engine.v : 512-point radix-2 transform on ping-pong RAM buffers
// -----------------------------------------------------------------------------

module fft_engine (
    input             clk,
    // The checks at the end sample rst_n on the clock
    // verilator lint_off SYNCASYNCNET
    input             rst_n,
    // verilator lint_on SYNCASYNCNET
    input             test_enable,

    input             fill_valid,
    input      [31:0] fill_data,
    input             fill_first,
    input             fill_enable,
    output reg        swap,

    input      [8:0]  kept_start,
    output reg        last_pass,
    input             block_retired,
    output reg        bin_valid,
    output reg [8:0]  bin_index,
    output reg [31:0] bin_data,
    output reg        last_butterfly,

    input      [1:0]  src_request,
    input      [8:0]  src_address0,
    input      [8:0]  src_address1,
    output     [31:0] src_data0,
    output     [31:0] src_data1
);

    // A read reaches its RAM 3 edges after issue and a write 10 edges after,
    // so a pass is issued 8 edges after the last butterfly of the one before:
    // one edge to stop and DRAIN_WAIT + 1 to count down.
    localparam [2:0] DRAIN_WAIT = 3'd6;

    // Butterfly tag fields
    localparam TAG_VALID  = 21;
    localparam TAG_LAST   = 20;
    localparam TAG_KEPT_A = 19;
    localparam TAG_KEPT_B = 18;
    localparam TAG_A_ODD  = 17;

    // =========================================================================
    // Fill writer
    // =========================================================================

    reg  [8:0] fill_count;
    reg        fill_select;

    wire       fill_accept  = fill_valid & fill_enable;
    wire       fill_restart = fill_valid & fill_first;
    wire [8:0] fill_sample  = fill_first ? 9'd0 : fill_count;
    wire       fill_odd     = ^fill_sample;
    wire       fill_last    = fill_accept & (fill_sample == 9'd511);

    // Word address of the bit-reversed sample address
    wire [7:0] fill_word = {fill_sample[0], fill_sample[1], fill_sample[2], fill_sample[3],
                            fill_sample[4], fill_sample[5], fill_sample[6], fill_sample[7]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_count  <= 9'd0;
            fill_select <= 1'b0;
            swap        <= 1'b0;
        end else begin
            swap <= fill_last;
            if (fill_accept)
                fill_count <= fill_sample + 9'd1;
            else if (fill_restart)
                fill_count <= 9'd0;
            if (fill_last)
                fill_select <= ~fill_select;
        end
    end

    // =========================================================================
    // Transform state
    // =========================================================================

    reg        running;
    reg        issue;
    reg  [3:0] pass;
    reg  [7:0] butterfly;
    reg  [2:0] drain;
    reg [21:0] tag7;

    wire       enter_last_pass = !issue & (pass == 4'd8) & (drain == 3'd0);

    // The gate stays open through edge 1, which empties the pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            running        <= 1'b0;
            last_pass      <= 1'b0;
            last_butterfly <= 1'b0;
        end else begin
            last_butterfly <= tag7[TAG_VALID] & tag7[TAG_LAST];
            if (fill_last)
                running <= 1'b1;
            else if (last_butterfly)
                running <= 1'b0;
            if (enter_last_pass)
                last_pass <= 1'b1;
            else if (block_retired)
                last_pass <= 1'b0;
        end
    end

    wire butterfly_clk;

    clock_gate u_butterfly_gate (
        .clk         (clk),
        .enable      (running),
        .test_enable (test_enable),
        .gated_clk   (butterfly_clk)
    );

    // =========================================================================
    // Butterfly sequencer
    // =========================================================================

    always @(posedge butterfly_clk or negedge rst_n) begin
        if (!rst_n) begin
            issue     <= 1'b0;
            pass      <= 4'd0;
            butterfly <= 8'd0;
            drain     <= 3'd0;
        end else if (swap) begin
            issue     <= 1'b1;
            pass      <= 4'd1;
            butterfly <= 8'd0;
        end else if (issue) begin
            butterfly <= butterfly + 8'd1;
            if (butterfly == 8'd255) begin
                issue <= 1'b0;
                drain <= DRAIN_WAIT;
                if (pass == 4'd9)
                    pass <= 4'd0;
            end
        end else if (pass != 4'd0) begin
            if (drain != 3'd0) begin
                drain <= drain - 3'd1;
            end else begin
                issue <= 1'b1;
                pass  <= pass + 4'd1;
            end
        end
    end

    // Operand addresses and twiddle index
    wire [7:0] offset_mask   = 8'hff >> (4'd9 - pass);
    wire [7:0] offset        = butterfly & offset_mask;
    wire [8:0] address_a     = {butterfly & ~offset_mask, 1'b0} | {1'b0, offset};
    wire [8:0] address_b     = address_a | ({1'b0, offset_mask} + 9'd1);
    wire [7:0] twiddle_index = offset << (4'd9 - pass);

    // Kept window of pass 9
    wire       final_issue   = issue & (pass == 4'd9);
    wire [9:0] kept_end      = {1'b0, kept_start} + 10'd127;
    wire       kept_a        = final_issue & (address_a >= kept_start) & ({1'b0, address_a} <= kept_end);
    wire       kept_b        = final_issue & (address_b >= kept_start) & ({1'b0, address_b} <= kept_end);
    wire       last_issue    = final_issue & (butterfly == 8'd255);

    // =========================================================================
    // Butterfly pipeline
    // =========================================================================

    // Stage n is registered n edges after issue. The RAMs read at edge 3, and
    // the results of stage 8 are written at edge 10.
    reg [21:0] tag1;
    reg [21:0] tag2;
    reg [21:0] tag3;
    reg [21:0] tag4;
    reg [21:0] tag5;
    reg [21:0] tag6;
    reg [21:0] tag8;

    reg  [7:0] twiddle_index1;
    reg  [7:0] twiddle_index2;
    reg  [7:0] twiddle_index3;
    reg  [7:0] real_index4;
    reg  [7:0] imag_index4;
    reg        real_negate4;

    reg signed [15:0] twiddle_re5;
    reg signed [15:0] twiddle_im5;
    reg        [31:0] operand_a5;
    reg        [31:0] operand_b5;
    reg        [31:0] operand_a6;
    reg        [31:0] operand_a7;
    reg signed [23:0] product_rr_high6;
    reg signed [23:0] product_rr_low6;
    reg signed [23:0] product_ii_high6;
    reg signed [23:0] product_ii_low6;
    reg signed [23:0] product_ri_high6;
    reg signed [23:0] product_ri_low6;
    reg signed [23:0] product_ir_high6;
    reg signed [23:0] product_ir_low6;
    reg signed [16:0] rotated_re7;
    reg signed [16:0] rotated_im7;
    reg        [31:0] result_a8;
    reg        [31:0] result_b8;

    wire [14:0] cosine_value;
    wire [14:0] sine_value;
    wire [31:0] even_rdata_a;
    wire [31:0] odd_rdata_a;

    fft_twiddle u_cosine (
        .index (real_index4),
        .value (cosine_value)
    );

    fft_twiddle u_sine (
        .index (imag_index4),
        .value (sine_value)
    );

    // Quarter-wave fold of the twiddle index
    wire [7:0] real_index   = (twiddle_index3 > 8'd128) ? 8'd0 - twiddle_index3 : twiddle_index3;
    wire [7:0] imag_index   = twiddle_index3[7] ? twiddle_index3 - 8'd128 : 8'd128 - twiddle_index3;
    wire       real_negate  = (twiddle_index3 > 8'd128);

    // Signed twiddle
    wire signed [15:0] cosine = $signed({1'b0, cosine_value});
    wire signed [15:0] sine   = $signed({1'b0, sine_value});

    // Operand B split into a signed high byte and an unsigned low byte, so
    // that each 16x16 product takes two stages
    wire signed [7:0] b_re_high5 = operand_b5[15:8];
    wire signed [8:0] b_re_low5  = {1'b0, operand_b5[7:0]};
    wire signed [7:0] b_im_high5 = operand_b5[31:24];
    wire signed [8:0] b_im_low5  = {1'b0, operand_b5[23:16]};

    // Full products
    wire signed [31:0] product_rr6 = {product_rr_high6, 8'd0} + {{8{product_rr_low6[23]}}, product_rr_low6};
    wire signed [31:0] product_ii6 = {product_ii_high6, 8'd0} + {{8{product_ii_low6[23]}}, product_ii_low6};
    wire signed [31:0] product_ri6 = {product_ri_high6, 8'd0} + {{8{product_ri_low6[23]}}, product_ri_low6};
    wire signed [31:0] product_ir6 = {product_ir_high6, 8'd0} + {{8{product_ir_low6[23]}}, product_ir_low6};

    // The shifts after each sum drop its low bits
    // verilator lint_off UNUSEDSIGNAL
    wire signed [31:0] sum_re6 = product_rr6 - product_ii6;
    wire signed [31:0] sum_im6 = product_ri6 + product_ir6;
    wire signed [17:0] plus_re7  = {{2{operand_a7[15]}}, operand_a7[15:0]} + {rotated_re7[16], rotated_re7};
    wire signed [17:0] plus_im7  = {{2{operand_a7[31]}}, operand_a7[31:16]} + {rotated_im7[16], rotated_im7};
    wire signed [17:0] minus_re7 = {{2{operand_a7[15]}}, operand_a7[15:0]} - {rotated_re7[16], rotated_re7};
    wire signed [17:0] minus_im7 = {{2{operand_a7[31]}}, operand_a7[31:16]} - {rotated_im7[16], rotated_im7};
    // verilator lint_on UNUSEDSIGNAL
    wire        [31:0] new_a7    = {saturate(plus_im7[17:1]), saturate(plus_re7[17:1])};
    wire        [31:0] new_b7    = {saturate(minus_im7[17:1]), saturate(minus_re7[17:1])};

    function [15:0] saturate;
        input [16:0] value;
        begin
            if (value[16] == value[15])
                saturate = value[15:0];
            else if (value[16])
                saturate = 16'h8000;
            else
                saturate = 16'h7fff;
        end
    endfunction

    always @(posedge butterfly_clk or negedge rst_n) begin
        if (!rst_n) begin
            tag1             <= 22'd0;
            tag2             <= 22'd0;
            tag3             <= 22'd0;
            tag4             <= 22'd0;
            tag5             <= 22'd0;
            tag6             <= 22'd0;
            tag7             <= 22'd0;
            tag8             <= 22'd0;
            twiddle_index1   <= 8'd0;
            twiddle_index2   <= 8'd0;
            twiddle_index3   <= 8'd0;
            real_index4      <= 8'd0;
            imag_index4      <= 8'd0;
            real_negate4     <= 1'b0;
            twiddle_re5      <= 16'sd0;
            twiddle_im5      <= 16'sd0;
            operand_a5       <= 32'd0;
            operand_b5       <= 32'd0;
            operand_a6       <= 32'd0;
            product_rr_high6 <= 24'sd0;
            product_rr_low6  <= 24'sd0;
            product_ii_high6 <= 24'sd0;
            product_ii_low6  <= 24'sd0;
            product_ri_high6 <= 24'sd0;
            product_ri_low6  <= 24'sd0;
            product_ir_high6 <= 24'sd0;
            product_ir_low6  <= 24'sd0;
            operand_a7       <= 32'd0;
            rotated_re7      <= 17'sd0;
            rotated_im7      <= 17'sd0;
            result_a8        <= 32'd0;
            result_b8        <= 32'd0;
            bin_valid        <= 1'b0;
            bin_index        <= 9'd0;
            bin_data         <= 32'd0;
        end else begin
            // Stage 1: operand addresses
            tag1           <= {issue, last_issue, kept_a, kept_b, ^address_a, address_a, address_b[8:1]};
            twiddle_index1 <= twiddle_index;

            // Stages 2 to 4: RAM access, twiddle fold
            tag2           <= tag1;
            twiddle_index2 <= twiddle_index1;
            tag3           <= tag2;
            twiddle_index3 <= twiddle_index2;
            tag4           <= tag3;
            real_index4    <= real_index;
            imag_index4    <= imag_index;
            real_negate4   <= real_negate;

            // Stage 5: operands and twiddle
            tag5        <= tag4;
            operand_a5  <= tag4[TAG_A_ODD] ? odd_rdata_a : even_rdata_a;
            operand_b5  <= tag4[TAG_A_ODD] ? even_rdata_a : odd_rdata_a;
            twiddle_re5 <= real_negate4 ? -cosine : cosine;
            twiddle_im5 <= -sine;

            // Stage 6: partial products
            tag6             <= tag5;
            operand_a6       <= operand_a5;
            product_rr_high6 <= b_re_high5 * twiddle_re5;
            product_rr_low6  <= b_re_low5 * twiddle_re5;
            product_ii_high6 <= b_im_high5 * twiddle_im5;
            product_ii_low6  <= b_im_low5 * twiddle_im5;
            product_ri_high6 <= b_re_high5 * twiddle_im5;
            product_ri_low6  <= b_re_low5 * twiddle_im5;
            product_ir_high6 <= b_im_high5 * twiddle_re5;
            product_ir_low6  <= b_im_low5 * twiddle_re5;

            // Stage 7: products summed and scaled
            tag7        <= tag6;
            operand_a7  <= operand_a6;
            rotated_re7 <= sum_re6[31:15];
            rotated_im7 <= sum_im6[31:15];

            // Stage 8: results and kept bins
            tag8      <= tag7;
            result_a8 <= new_a7;
            result_b8 <= new_b7;
            bin_valid <= tag7[TAG_VALID] & (tag7[TAG_KEPT_A] | tag7[TAG_KEPT_B]);
            if (tag7[TAG_KEPT_A]) begin
                bin_index <= tag7[16:8];
                bin_data  <= new_a7;
            end else if (tag7[TAG_KEPT_B]) begin
                bin_index <= {1'b1, tag7[15:8]};
                bin_data  <= new_b7;
            end
        end
    end

    // =========================================================================
    // RAM requests
    // =========================================================================

    wire [3:0] odd_ram       = 4'b1010;
    wire [3:0] transform_ram = fill_select ? 4'b0011 : 4'b1100;
    wire [3:0] fill_ram      = ~transform_ram;

    wire       lane0_odd  = ^src_address0;
    wire       lane1_odd  = ^src_address1;
    wire [7:0] lane0_word = src_address0[8:1];
    wire [7:0] lane1_word = src_address1[8:1];

    wire [3:0] a_fill      = {4{fill_accept}} & fill_ram & (fill_odd ? odd_ram : ~odd_ram);
    wire [3:0] a_butterfly = {4{tag1[TAG_VALID]}} & transform_ram;
    wire [3:0] a_lane      = {4{src_request[0]}} & transform_ram & (lane0_odd ? odd_ram : ~odd_ram);
    wire [3:0] b_butterfly = {4{tag8[TAG_VALID]}} & transform_ram;
    wire [3:0] b_lane      = {4{src_request[1]}} & transform_ram & (lane1_odd ? odd_ram : ~odd_ram);

    // Operand words by RAM parity
    wire [7:0]  read_even_word  = tag1[TAG_A_ODD] ? tag1[7:0] : tag1[16:9];
    wire [7:0]  read_odd_word   = tag1[TAG_A_ODD] ? tag1[16:9] : tag1[7:0];
    wire [7:0]  write_even_word = tag8[TAG_A_ODD] ? tag8[7:0] : tag8[16:9];
    wire [7:0]  write_odd_word  = tag8[TAG_A_ODD] ? tag8[16:9] : tag8[7:0];
    wire [31:0] write_even_data = tag8[TAG_A_ODD] ? result_b8 : result_a8;
    wire [31:0] write_odd_data  = tag8[TAG_A_ODD] ? result_a8 : result_b8;

    // =========================================================================
    // RAM input registers
    // =========================================================================

    reg        ram0_a_enable_q;
    reg        ram0_a_write_q;
    reg  [7:0] ram0_a_address_q;
    reg [31:0] ram0_a_wdata_q;
    reg        ram0_b_enable_q;
    reg        ram0_b_write_q;
    reg  [7:0] ram0_b_address_q;
    reg [31:0] ram0_b_wdata_q;

    reg        ram1_a_enable_q;
    reg        ram1_a_write_q;
    reg  [7:0] ram1_a_address_q;
    reg [31:0] ram1_a_wdata_q;
    reg        ram1_b_enable_q;
    reg        ram1_b_write_q;
    reg  [7:0] ram1_b_address_q;
    reg [31:0] ram1_b_wdata_q;

    reg        ram2_a_enable_q;
    reg        ram2_a_write_q;
    reg  [7:0] ram2_a_address_q;
    reg [31:0] ram2_a_wdata_q;
    reg        ram2_b_enable_q;
    reg        ram2_b_write_q;
    reg  [7:0] ram2_b_address_q;
    reg [31:0] ram2_b_wdata_q;

    reg        ram3_a_enable_q;
    reg        ram3_a_write_q;
    reg  [7:0] ram3_a_address_q;
    reg [31:0] ram3_a_wdata_q;
    reg        ram3_b_enable_q;
    reg        ram3_b_write_q;
    reg  [7:0] ram3_b_address_q;
    reg [31:0] ram3_b_wdata_q;

    // RAM 0, buffer 0, even parity
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram0_a_enable_q  <= 1'b0;
            ram0_a_write_q   <= 1'b0;
            ram0_a_address_q <= 8'd0;
            ram0_a_wdata_q   <= 32'd0;
            ram0_b_enable_q  <= 1'b0;
            ram0_b_write_q   <= 1'b0;
            ram0_b_address_q <= 8'd0;
            ram0_b_wdata_q   <= 32'd0;
        end else begin
            ram0_a_enable_q <= a_fill[0] | a_butterfly[0] | a_lane[0];
            ram0_a_write_q  <= a_fill[0];
            if (a_fill[0])
                ram0_a_address_q <= fill_word;
            else if (a_butterfly[0])
                ram0_a_address_q <= read_even_word;
            else if (a_lane[0])
                ram0_a_address_q <= lane0_word;
            if (a_fill[0])
                ram0_a_wdata_q <= fill_data;
            ram0_b_enable_q <= b_butterfly[0] | b_lane[0];
            ram0_b_write_q  <= b_butterfly[0];
            if (b_butterfly[0])
                ram0_b_address_q <= write_even_word;
            else if (b_lane[0])
                ram0_b_address_q <= lane1_word;
            if (b_butterfly[0])
                ram0_b_wdata_q <= write_even_data;
        end
    end

    // RAM 1, buffer 0, odd parity
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram1_a_enable_q  <= 1'b0;
            ram1_a_write_q   <= 1'b0;
            ram1_a_address_q <= 8'd0;
            ram1_a_wdata_q   <= 32'd0;
            ram1_b_enable_q  <= 1'b0;
            ram1_b_write_q   <= 1'b0;
            ram1_b_address_q <= 8'd0;
            ram1_b_wdata_q   <= 32'd0;
        end else begin
            ram1_a_enable_q <= a_fill[1] | a_butterfly[1] | a_lane[1];
            ram1_a_write_q  <= a_fill[1];
            if (a_fill[1])
                ram1_a_address_q <= fill_word;
            else if (a_butterfly[1])
                ram1_a_address_q <= read_odd_word;
            else if (a_lane[1])
                ram1_a_address_q <= lane0_word;
            if (a_fill[1])
                ram1_a_wdata_q <= fill_data;
            ram1_b_enable_q <= b_butterfly[1] | b_lane[1];
            ram1_b_write_q  <= b_butterfly[1];
            if (b_butterfly[1])
                ram1_b_address_q <= write_odd_word;
            else if (b_lane[1])
                ram1_b_address_q <= lane1_word;
            if (b_butterfly[1])
                ram1_b_wdata_q <= write_odd_data;
        end
    end

    // RAM 2, buffer 1, even parity
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram2_a_enable_q  <= 1'b0;
            ram2_a_write_q   <= 1'b0;
            ram2_a_address_q <= 8'd0;
            ram2_a_wdata_q   <= 32'd0;
            ram2_b_enable_q  <= 1'b0;
            ram2_b_write_q   <= 1'b0;
            ram2_b_address_q <= 8'd0;
            ram2_b_wdata_q   <= 32'd0;
        end else begin
            ram2_a_enable_q <= a_fill[2] | a_butterfly[2] | a_lane[2];
            ram2_a_write_q  <= a_fill[2];
            if (a_fill[2])
                ram2_a_address_q <= fill_word;
            else if (a_butterfly[2])
                ram2_a_address_q <= read_even_word;
            else if (a_lane[2])
                ram2_a_address_q <= lane0_word;
            if (a_fill[2])
                ram2_a_wdata_q <= fill_data;
            ram2_b_enable_q <= b_butterfly[2] | b_lane[2];
            ram2_b_write_q  <= b_butterfly[2];
            if (b_butterfly[2])
                ram2_b_address_q <= write_even_word;
            else if (b_lane[2])
                ram2_b_address_q <= lane1_word;
            if (b_butterfly[2])
                ram2_b_wdata_q <= write_even_data;
        end
    end

    // RAM 3, buffer 1, odd parity
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram3_a_enable_q  <= 1'b0;
            ram3_a_write_q   <= 1'b0;
            ram3_a_address_q <= 8'd0;
            ram3_a_wdata_q   <= 32'd0;
            ram3_b_enable_q  <= 1'b0;
            ram3_b_write_q   <= 1'b0;
            ram3_b_address_q <= 8'd0;
            ram3_b_wdata_q   <= 32'd0;
        end else begin
            ram3_a_enable_q <= a_fill[3] | a_butterfly[3] | a_lane[3];
            ram3_a_write_q  <= a_fill[3];
            if (a_fill[3])
                ram3_a_address_q <= fill_word;
            else if (a_butterfly[3])
                ram3_a_address_q <= read_odd_word;
            else if (a_lane[3])
                ram3_a_address_q <= lane0_word;
            if (a_fill[3])
                ram3_a_wdata_q <= fill_data;
            ram3_b_enable_q <= b_butterfly[3] | b_lane[3];
            ram3_b_write_q  <= b_butterfly[3];
            if (b_butterfly[3])
                ram3_b_address_q <= write_odd_word;
            else if (b_lane[3])
                ram3_b_address_q <= lane1_word;
            if (b_butterfly[3])
                ram3_b_wdata_q <= write_odd_data;
        end
    end

    // =========================================================================
    // Transform RAMs
    // =========================================================================

    wire [31:0] ram0_a_rdata;
    wire [31:0] ram0_b_rdata;
    wire [31:0] ram1_a_rdata;
    wire [31:0] ram1_b_rdata;
    wire [31:0] ram2_a_rdata;
    wire [31:0] ram2_b_rdata;
    wire [31:0] ram3_a_rdata;
    wire [31:0] ram3_b_rdata;

    sram_2p_256x32 u_fft_ram0 (
        .clk       (clk),
        .a_enable  (ram0_a_enable_q),
        .a_write   (ram0_a_write_q),
        .a_address (ram0_a_address_q),
        .a_wdata   (ram0_a_wdata_q),
        .a_rdata   (ram0_a_rdata),
        .b_enable  (ram0_b_enable_q),
        .b_write   (ram0_b_write_q),
        .b_address (ram0_b_address_q),
        .b_wdata   (ram0_b_wdata_q),
        .b_rdata   (ram0_b_rdata)
    );

    sram_2p_256x32 u_fft_ram1 (
        .clk       (clk),
        .a_enable  (ram1_a_enable_q),
        .a_write   (ram1_a_write_q),
        .a_address (ram1_a_address_q),
        .a_wdata   (ram1_a_wdata_q),
        .a_rdata   (ram1_a_rdata),
        .b_enable  (ram1_b_enable_q),
        .b_write   (ram1_b_write_q),
        .b_address (ram1_b_address_q),
        .b_wdata   (ram1_b_wdata_q),
        .b_rdata   (ram1_b_rdata)
    );

    sram_2p_256x32 u_fft_ram2 (
        .clk       (clk),
        .a_enable  (ram2_a_enable_q),
        .a_write   (ram2_a_write_q),
        .a_address (ram2_a_address_q),
        .a_wdata   (ram2_a_wdata_q),
        .a_rdata   (ram2_a_rdata),
        .b_enable  (ram2_b_enable_q),
        .b_write   (ram2_b_write_q),
        .b_address (ram2_b_address_q),
        .b_wdata   (ram2_b_wdata_q),
        .b_rdata   (ram2_b_rdata)
    );

    sram_2p_256x32 u_fft_ram3 (
        .clk       (clk),
        .a_enable  (ram3_a_enable_q),
        .a_write   (ram3_a_write_q),
        .a_address (ram3_a_address_q),
        .a_wdata   (ram3_a_wdata_q),
        .a_rdata   (ram3_a_rdata),
        .b_enable  (ram3_b_enable_q),
        .b_write   (ram3_b_write_q),
        .b_address (ram3_b_address_q),
        .b_wdata   (ram3_b_wdata_q),
        .b_rdata   (ram3_b_rdata)
    );

    // =========================================================================
    // Read data registers
    // =========================================================================

    reg [31:0] ram0_a_rdata_q;
    reg [31:0] ram0_b_rdata_q;
    reg [31:0] ram1_a_rdata_q;
    reg [31:0] ram1_b_rdata_q;
    reg [31:0] ram2_a_rdata_q;
    reg [31:0] ram2_b_rdata_q;
    reg [31:0] ram3_a_rdata_q;
    reg [31:0] ram3_b_rdata_q;
    reg  [1:0] lane0_ram1;
    reg  [1:0] lane0_ram2;
    reg  [1:0] lane0_ram3;
    reg  [1:0] lane1_ram1;
    reg  [1:0] lane1_ram2;
    reg  [1:0] lane1_ram3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ram0_a_rdata_q <= 32'd0;
            ram0_b_rdata_q <= 32'd0;
            ram1_a_rdata_q <= 32'd0;
            ram1_b_rdata_q <= 32'd0;
            ram2_a_rdata_q <= 32'd0;
            ram2_b_rdata_q <= 32'd0;
            ram3_a_rdata_q <= 32'd0;
            ram3_b_rdata_q <= 32'd0;
            lane0_ram1     <= 2'd0;
            lane0_ram2     <= 2'd0;
            lane0_ram3     <= 2'd0;
            lane1_ram1     <= 2'd0;
            lane1_ram2     <= 2'd0;
            lane1_ram3     <= 2'd0;
        end else begin
            ram0_a_rdata_q <= ram0_a_rdata;
            ram0_b_rdata_q <= ram0_b_rdata;
            ram1_a_rdata_q <= ram1_a_rdata;
            ram1_b_rdata_q <= ram1_b_rdata;
            ram2_a_rdata_q <= ram2_a_rdata;
            ram2_b_rdata_q <= ram2_b_rdata;
            ram3_a_rdata_q <= ram3_a_rdata;
            ram3_b_rdata_q <= ram3_b_rdata;
            lane0_ram1     <= {~fill_select, lane0_odd};
            lane0_ram2     <= lane0_ram1;
            lane0_ram3     <= lane0_ram2;
            lane1_ram1     <= {~fill_select, lane1_odd};
            lane1_ram2     <= lane1_ram1;
            lane1_ram3     <= lane1_ram2;
        end
    end

    // Transform buffer words by parity
    assign even_rdata_a = fill_select ? ram0_a_rdata_q : ram2_a_rdata_q;
    assign odd_rdata_a  = fill_select ? ram1_a_rdata_q : ram3_a_rdata_q;

    // Lane data, selected by the RAM that each request went to
    assign src_data0 = lane0_ram3[1] ? (lane0_ram3[0] ? ram3_a_rdata_q : ram2_a_rdata_q)
                                     : (lane0_ram3[0] ? ram1_a_rdata_q : ram0_a_rdata_q);
    assign src_data1 = lane1_ram3[1] ? (lane1_ram3[0] ? ram3_b_rdata_q : ram2_b_rdata_q)
                                     : (lane1_ram3[0] ? ram1_b_rdata_q : ram0_b_rdata_q);

    // =========================================================================
    // Checks
    // =========================================================================

    // The assertions are armed by the first reset, because a random start
    // state can show rst_n high with garbage in the registers at the first
    // edge, before the reset has fallen.
    reg reset_seen = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            reset_seen <= 1'b1;
        else
            reset_seen <= reset_seen;
    end

    always @(posedge clk) begin
        if (rst_n && reset_seen) begin
            // One access per transform RAM port and cycle
            port_a_single : assert (((a_fill & a_butterfly) | (a_fill & a_lane) | (a_butterfly & a_lane)) == 4'd0);
            port_b_single : assert ((b_butterfly & b_lane) == 4'd0);

            // A lane request registered at edge 1 or later reads at edge 3 or later
            lane_after_write : assert ((src_request == 2'd0) || !running);

            // Every accepted sample is written, samples are counted in order,
            // and a swap follows sample 511 of the block
            fill_written : assert (!$past(fill_accept) || ({ram3_a_write_q, ram2_a_write_q, ram1_a_write_q, ram0_a_write_q} == $past(a_fill)));
            fill_in_order : assert (!$past(fill_accept) || (fill_count == $past(fill_sample) + 9'd1));
            fill_held : assert ($past(fill_accept) || $past(fill_restart) || (fill_count == $past(fill_count)));
            swap_after_block : assert (!swap || $past(fill_accept && (fill_sample == 9'd511)));

            // One block in transform, and its lanes done before the next swap
            swap_when_idle : assert (!fill_last || (!running && !last_pass));
        end
    end

endmodule
