// -----------------------------------------------------------------------------
// drift_estimator.v : vectoring CORDIC, ramp removal and peak search
// -----------------------------------------------------------------------------

module drift_estimator (
    input             clk,
    input             rst_n,
    input             last_pass,
    input             bin_valid,
    input      [8:0]  bin_index,
    input      [31:0] bin_data,
    input             last_butterfly,
    input      [8:0]  kept_start,
    input      [7:0]  shift,
    input      [15:0] ramp,
    output reg        peak_valid,
    output reg [6:0]  peak_index,
    output reg [15:0] peak_phase
);

    // Arc tangents
    localparam [15:0] ATAN0  = 16'd8192;
    localparam [15:0] ATAN1  = 16'd4836;
    localparam [15:0] ATAN2  = 16'd2555;
    localparam [15:0] ATAN3  = 16'd1297;
    localparam [15:0] ATAN4  = 16'd651;
    localparam [15:0] ATAN5  = 16'd326;
    localparam [15:0] ATAN6  = 16'd163;
    localparam [15:0] ATAN7  = 16'd81;
    localparam [15:0] ATAN8  = 16'd41;
    localparam [15:0] ATAN9  = 16'd20;
    localparam [15:0] ATAN10 = 16'd10;
    localparam [15:0] ATAN11 = 16'd5;
    localparam [15:0] ATAN12 = 16'd3;
    localparam [15:0] ATAN13 = 16'd1;

    // -------------------------------------------------------------------------
    // Vectoring iteration
    // -------------------------------------------------------------------------

    // Returns {x, y, z} after one iteration that turns towards the x axis
    function [51:0] vector_step;
        input [17:0] x;
        input [17:0] y;
        input [15:0] z;
        input integer amount;
        input [15:0] arc;
        reg   [17:0] x_shifted;
        reg   [17:0] y_shifted;
        begin
            x_shifted = $signed(x) >>> amount;
            y_shifted = $signed(y) >>> amount;
            if (y[17])
                vector_step = {x - y_shifted, y + x_shifted, z - arc};
            else
                vector_step = {x + y_shifted, y - x_shifted, z + arc};
        end
    endfunction

    // Last iteration, returns {x, z} only
    function [33:0] vector_last;
        input [17:0] x;
        input [17:0] y;
        input [15:0] z;
        input integer amount;
        input [15:0] arc;
        reg   [17:0] y_shifted;
        begin
            y_shifted = $signed(y) >>> amount;
            if (y[17])
                vector_last = {x - y_shifted, z - arc};
            else
                vector_last = {x + y_shifted, z + arc};
        end
    endfunction

    // -------------------------------------------------------------------------
    // Stage 1: left half plane, iterations 0 and 1, kept index and bin count
    // -------------------------------------------------------------------------

    wire [17:0] bin_i = {{2{bin_data[15]}}, bin_data[15:0]};
    wire [17:0] bin_q = {{2{bin_data[31]}}, bin_data[31:16]};
    wire        left  = bin_data[15];
    wire [17:0] x0    = left ? 18'd0 - bin_i : bin_i;
    wire [17:0] y0    = left ? 18'd0 - bin_q : bin_q;
    wire [15:0] z0    = {left, 15'd0};
    wire [51:0] v1    = vector_step(x0, y0, z0, 0, ATAN0);
    wire [51:0] v2    = vector_step(v1[51:34], v1[33:16], v1[15:0], 1, ATAN1);

    // m + s lies between -127 and 254
    wire [8:0]  kept_offset = bin_index - kept_start;
    wire [6:0]  kept_m      = kept_offset[6:0];
    wire [8:0]  ramp_bins   = {2'b00, kept_m} + {shift[7], shift};

    reg         stage1_valid;
    reg         stage1_final;
    reg  [17:0] stage1_x;
    reg  [17:0] stage1_y;
    reg  [15:0] stage1_z;
    reg  [6:0]  stage1_m;
    reg  [8:0]  stage1_bins;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_final <= 1'b0;
            stage1_x     <= 18'd0;
            stage1_y     <= 18'd0;
            stage1_z     <= 16'd0;
            stage1_m     <= 7'd0;
            stage1_bins  <= 9'd0;
        end else begin
            stage1_valid <= bin_valid;
            stage1_final <= last_butterfly;
            stage1_x     <= v2[51:34];
            stage1_y     <= v2[33:16];
            stage1_z     <= v2[15:0];
            stage1_m     <= kept_m;
            stage1_bins  <= ramp_bins;
        end
    end

    // -------------------------------------------------------------------------
    // Stage 2: iterations 2 to 4
    // -------------------------------------------------------------------------

    wire [51:0] v3 = vector_step(stage1_x, stage1_y, stage1_z, 2, ATAN2);
    wire [51:0] v4 = vector_step(v3[51:34], v3[33:16], v3[15:0], 3, ATAN3);
    wire [51:0] v5 = vector_step(v4[51:34], v4[33:16], v4[15:0], 4, ATAN4);

    reg         stage2_valid;
    reg         stage2_final;
    reg  [17:0] stage2_x;
    reg  [17:0] stage2_y;
    reg  [15:0] stage2_z;
    reg  [6:0]  stage2_m;
    reg  [8:0]  stage2_bins;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid <= 1'b0;
            stage2_final <= 1'b0;
            stage2_x     <= 18'd0;
            stage2_y     <= 18'd0;
            stage2_z     <= 16'd0;
            stage2_m     <= 7'd0;
            stage2_bins  <= 9'd0;
        end else begin
            stage2_valid <= stage1_valid;
            stage2_final <= stage1_final;
            stage2_x     <= v5[51:34];
            stage2_y     <= v5[33:16];
            stage2_z     <= v5[15:0];
            stage2_m     <= stage1_m;
            stage2_bins  <= stage1_bins;
        end
    end

    // -------------------------------------------------------------------------
    // Stage 3: iterations 5 to 7
    // -------------------------------------------------------------------------

    wire [51:0] v6 = vector_step(stage2_x, stage2_y, stage2_z, 5, ATAN5);
    wire [51:0] v7 = vector_step(v6[51:34], v6[33:16], v6[15:0], 6, ATAN6);
    wire [51:0] v8 = vector_step(v7[51:34], v7[33:16], v7[15:0], 7, ATAN7);

    reg         stage3_valid;
    reg         stage3_final;
    reg  [17:0] stage3_x;
    reg  [17:0] stage3_y;
    reg  [15:0] stage3_z;
    reg  [6:0]  stage3_m;
    reg  [8:0]  stage3_bins;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage3_valid <= 1'b0;
            stage3_final <= 1'b0;
            stage3_x     <= 18'd0;
            stage3_y     <= 18'd0;
            stage3_z     <= 16'd0;
            stage3_m     <= 7'd0;
            stage3_bins  <= 9'd0;
        end else begin
            stage3_valid <= stage2_valid;
            stage3_final <= stage2_final;
            stage3_x     <= v8[51:34];
            stage3_y     <= v8[33:16];
            stage3_z     <= v8[15:0];
            stage3_m     <= stage2_m;
            stage3_bins  <= stage2_bins;
        end
    end

    // -------------------------------------------------------------------------
    // Stage 4: iterations 8 and 9, ramp partial products
    // -------------------------------------------------------------------------

    // rho * (m + s) is needed modulo 2^16 only. The signed bin count is taken
    // as its unsigned low byte less 256 times its sign, in two halves.
    wire [51:0] v9  = vector_step(stage3_x, stage3_y, stage3_z, 8, ATAN8);
    wire [51:0] v10 = vector_step(v9[51:34], v9[33:16], v9[15:0], 9, ATAN9);

    wire [15:0] part_low  = ramp * {12'd0, stage3_bins[3:0]};
    wire [11:0] part_high = ramp[11:0] * {8'd0, stage3_bins[7:4]} - (stage3_bins[8] ? {ramp[7:0], 4'd0} : 12'd0);

    reg         stage4_valid;
    reg         stage4_final;
    reg  [17:0] stage4_x;
    reg  [17:0] stage4_y;
    reg  [15:0] stage4_z;
    reg  [6:0]  stage4_m;
    reg  [15:0] stage4_part_low;
    reg  [11:0] stage4_part_high;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage4_valid     <= 1'b0;
            stage4_final     <= 1'b0;
            stage4_x         <= 18'd0;
            stage4_y         <= 18'd0;
            stage4_z         <= 16'd0;
            stage4_m         <= 7'd0;
            stage4_part_low  <= 16'd0;
            stage4_part_high <= 12'd0;
        end else begin
            stage4_valid     <= stage3_valid;
            stage4_final     <= stage3_final;
            stage4_x         <= v10[51:34];
            stage4_y         <= v10[33:16];
            stage4_z         <= v10[15:0];
            stage4_m         <= stage3_m;
            stage4_part_low  <= part_low;
            stage4_part_high <= part_high;
        end
    end

    // -------------------------------------------------------------------------
    // Stage 5: iterations 10 and 11, ramp sum
    // -------------------------------------------------------------------------

    wire [51:0] v11 = vector_step(stage4_x, stage4_y, stage4_z, 10, ATAN10);
    wire [51:0] v12 = vector_step(v11[51:34], v11[33:16], v11[15:0], 11, ATAN11);

    reg         stage5_valid;
    reg         stage5_final;
    reg  [17:0] stage5_x;
    reg  [17:0] stage5_y;
    reg  [15:0] stage5_z;
    reg  [6:0]  stage5_m;
    reg  [15:0] stage5_ramp;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage5_valid <= 1'b0;
            stage5_final <= 1'b0;
            stage5_x     <= 18'd0;
            stage5_y     <= 18'd0;
            stage5_z     <= 16'd0;
            stage5_m     <= 7'd0;
            stage5_ramp  <= 16'd0;
        end else begin
            stage5_valid <= stage4_valid;
            stage5_final <= stage4_final;
            stage5_x     <= v12[51:34];
            stage5_y     <= v12[33:16];
            stage5_z     <= v12[15:0];
            stage5_m     <= stage4_m;
            stage5_ramp  <= stage4_part_low + {stage4_part_high, 4'd0};
        end
    end

    // -------------------------------------------------------------------------
    // Stage 6: iterations 12 and 13, ramp removed from the phase
    // -------------------------------------------------------------------------

    wire [15:0] corrected_z = stage5_z - stage5_ramp;
    wire [51:0] v13         = vector_step(stage5_x, stage5_y, corrected_z, 12, ATAN12);
    wire [33:0] v14         = vector_last(v13[51:34], v13[33:16], v13[15:0], 13, ATAN13);

    reg         stage6_valid;
    reg         stage6_final;
    reg  [17:0] stage6_magnitude;
    reg  [15:0] stage6_phase;
    reg  [6:0]  stage6_m;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage6_valid     <= 1'b0;
            stage6_final     <= 1'b0;
            stage6_magnitude <= 18'd0;
            stage6_phase     <= 16'd0;
            stage6_m         <= 7'd0;
        end else begin
            stage6_valid     <= stage5_valid;
            stage6_final     <= stage5_final;
            stage6_magnitude <= v14[33:16];
            stage6_phase     <= v14[15:0];
            stage6_m         <= stage5_m;
        end
    end

    // -------------------------------------------------------------------------
    // Stage 7: peak search
    // -------------------------------------------------------------------------

    reg         best_valid;
    reg  [17:0] best_magnitude;
    reg  [6:0]  best_m;
    reg  [15:0] best_phase;

    wire        better     = stage6_valid & (~best_valid | (stage6_magnitude > best_magnitude));
    wire [6:0]  next_m     = better ? stage6_m : best_m;
    wire [15:0] next_phase = better ? stage6_phase : best_phase;

    // The running peak restarts after the last butterfly's bin and between blocks
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_valid     <= 1'b0;
            best_magnitude <= 18'd0;
            best_m         <= 7'd0;
            best_phase     <= 16'd0;
        end else if (stage6_final | ~last_pass) begin
            best_valid     <= 1'b0;
            best_magnitude <= 18'd0;
        end else if (better) begin
            best_valid     <= 1'b1;
            best_magnitude <= stage6_magnitude;
            best_m         <= stage6_m;
            best_phase     <= stage6_phase;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_valid <= 1'b0;
            peak_index <= 7'd0;
            peak_phase <= 16'd0;
        end else begin
            peak_valid <= stage6_final;
            if (stage6_final) begin
                peak_index <= next_m;
                peak_phase <= next_phase;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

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

    // The engine emits kept bins only, and only during the last pass
    always @(posedge clk) begin
        if (rst_n && reset_seen) begin
            if (bin_valid)
                assert (kept_offset[8:7] == 2'b00);
            if (stage6_valid)
                assert (last_pass);
        end
    end

endmodule
