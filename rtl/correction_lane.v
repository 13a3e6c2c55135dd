// -----------------------------------------------------------------------------
// correction_lane.v : source reads, ramp, rotation CORDIC and accumulate add
// -----------------------------------------------------------------------------

module correction_lane #(
    parameter LANE  = 0,
    parameter LANES = 2
) (
    input             clk,
    input             rst_n,
    input             last_butterfly,
    input             phi_valid,
    input      [15:0] phi,
    input      [8:0]  kept_start,
    input      [7:0]  shift,
    input      [15:0] ramp,
    input      [5:0]  row,
    input             accumulate,
    input             first_write,
    output reg        src_request,
    output reg [8:0]  src_address,
    input      [31:0] src_data,
    output reg        plane_read,
    output reg        plane_write,
    output reg [2:0]  plane_bank,
    output reg [9:0]  plane_address,
    output reg [63:0] plane_wdata,
    input      [63:0] plane_rdata,
    output reg        saturate_set,
    output reg        block_retired
);

    localparam [7:0] STEP        = LANES;
    localparam [7:0] SLOTS       = 8'd128 / STEP;
    localparam [6:0] LAST_SLOT   = SLOTS[6:0] - 7'd1;
    localparam [6:0] LANE_TARGET = (LANES == 2) ? LANE : 0;
    localparam       ODD_LANE    = (LANES == 2) && (LANE == 1);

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

    // -------------------------------------------------------------------------
    // Rotation iteration
    // -------------------------------------------------------------------------

    // Returns {x, y, z} after one iteration that turns the vector by -z
    function [52:0] rotate_step;
        input [17:0] x;
        input [17:0] y;
        input [16:0] z;
        input integer amount;
        input [15:0] arc;
        reg   [17:0] x_shifted;
        reg   [17:0] y_shifted;
        begin
            x_shifted = $signed(x) >>> amount;
            y_shifted = $signed(y) >>> amount;
            if (z[16])
                rotate_step = {x + y_shifted, y - x_shifted, z + {1'b0, arc}};
            else
                rotate_step = {x - y_shifted, y + x_shifted, z - {1'b0, arc}};
        end
    endfunction

    // Last two iterations, returns {x, y} only
    function [35:0] rotate_final;
        input [17:0] x;
        input [17:0] y;
        input [16:0] z;
        input integer amount;
        input [15:0] arc;
        reg   [17:0] x_shifted;
        reg   [17:0] y_shifted;
        reg   [17:0] x_next;
        reg   [17:0] y_next;
        reg          z_negative;
        begin
            x_shifted = $signed(x) >>> amount;
            y_shifted = $signed(y) >>> amount;
            if (z[16]) begin
                x_next     = x + y_shifted;
                y_next     = y - x_shifted;
                z_negative = ($signed(z) + $signed({1'b0, arc})) < 0;
            end else begin
                x_next     = x - y_shifted;
                y_next     = y + x_shifted;
                z_negative = $signed(z) < $signed({1'b0, arc});
            end
            x_shifted = $signed(x_next) >>> (amount + 1);
            y_shifted = $signed(y_next) >>> (amount + 1);
            if (z_negative)
                rotate_final = {x_next + y_shifted, y_next - x_shifted};
            else
                rotate_final = {x_next - y_shifted, y_next + x_shifted};
        end
    endfunction

    // -------------------------------------------------------------------------
    // Slot sequence
    // -------------------------------------------------------------------------

    // Slot c issues its source request in the cycle c after last_butterfly,
    // and active[k] marks the slots k cycles later along the schedule.
    reg  [6:0]  slot_count;
    reg  [19:1] active;

    wire        request_active = last_butterfly | (slot_count != 7'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_count <= 7'd0;
            active     <= 19'd0;
        end else begin
            if (last_butterfly)
                slot_count <= 7'd1;
            else if (slot_count == LAST_SLOT)
                slot_count <= 7'd0;
            else if (slot_count != 7'd0)
                slot_count <= slot_count + 7'd1;
            active <= {active[18:1], request_active};
        end
    end

    // -------------------------------------------------------------------------
    // Targets and source requests
    // -------------------------------------------------------------------------

    // The lane's first target is the first of the cyclic order from s mod 128
    // that has the lane's parity.
    wire [6:0]  cycle_start  = shift[6:0];
    wire [6:0]  first_target = (LANES == 2) ? cycle_start + {6'd0, cycle_start[0] ^ LANE_TARGET[0]} : cycle_start;

    reg  [6:0]  request_target;
    reg  [10:0] source_base;

    wire [10:0] source        = source_base + {4'd0, request_target};
    wire        source_inside = (source[10:9] == 2'b00);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_target <= 7'd0;
            source_base    <= 11'd0;
            src_request    <= 1'b0;
            src_address    <= 9'd0;
        end else begin
            if (request_active)
                request_target <= request_target + STEP[6:0];
            else
                request_target <= first_target;
            source_base <= {2'b00, kept_start} - {{3{shift[7]}}, shift};
            src_request <= request_active & source_inside;
            src_address <= source[8:0];
        end
    end

    // -------------------------------------------------------------------------
    // Source transport
    // -------------------------------------------------------------------------

    // A source outside the buffer is not read and enters the transport as zero
    reg  [3:1]  requested;
    reg  [31:0] transport1;
    reg  [31:0] transport2;
    reg  [31:0] transport3;
    reg  [31:0] transport4;
    reg  [17:0] source_x;
    reg  [17:0] source_y;
    reg  [17:0] source_negative_x;
    reg  [17:0] source_negative_y;

    wire [17:0] transport_x = {{2{transport4[15]}}, transport4[15:0]};
    wire [17:0] transport_y = {{2{transport4[31]}}, transport4[31:16]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            requested         <= 3'd0;
            transport1        <= 32'd0;
            transport2        <= 32'd0;
            transport3        <= 32'd0;
            transport4        <= 32'd0;
            source_x          <= 18'd0;
            source_y          <= 18'd0;
            source_negative_x <= 18'd0;
            source_negative_y <= 18'd0;
        end else begin
            requested         <= {requested[2:1], src_request};
            transport1        <= requested[3] ? src_data : 32'd0;
            transport2        <= transport1;
            transport3        <= transport2;
            transport4        <= transport3;
            source_x          <= transport_x;
            source_y          <= transport_y;
            source_negative_x <= 18'd0 - transport_x;
            source_negative_y <= 18'd0 - transport_y;
        end
    end

    // -------------------------------------------------------------------------
    // Ramp
    // -------------------------------------------------------------------------

    // angle_ramp holds -rho * angle_target for the rho in ramp_used. Between
    // blocks it restarts from the lane's first target whenever rho changes and
    // steps forward to the block's first target, so it stays exact however
    // long the lane clock is stopped. In the schedule it steps once per slot
    // and is reloaded when the target wraps.
    reg  [15:0] ramp_used;
    reg  [6:0]  angle_target;
    reg  [15:0] angle_ramp;
    reg  [6:0]  plane_target;

    wire [7:0]  angle_sum     = {1'b0, angle_target} + STEP;
    wire [15:0] lane_step     = (LANES == 2) ? {ramp_used[14:0], 1'b0} : ramp_used;
    wire [15:0] wrapped_ramp  = ODD_LANE ? 16'd0 - ramp_used : 16'd0;
    wire [15:0] stepped_ramp  = angle_sum[7] ? wrapped_ramp : angle_ramp - lane_step;
    wire [15:0] starting_ramp = ODD_LANE ? 16'd0 - ramp : 16'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ramp_used    <= 16'd0;
            angle_target <= LANE_TARGET;
            angle_ramp   <= 16'd0;
            plane_target <= 7'd0;
        end else begin
            if (active[9]) begin
                angle_target <= angle_sum[6:0];
                angle_ramp   <= stepped_ramp;
            end else if (ramp != ramp_used) begin
                ramp_used    <= ramp;
                angle_target <= LANE_TARGET;
                angle_ramp   <= starting_ramp;
            end else if (angle_target != first_target) begin
                angle_target <= angle_sum[6:0];
                angle_ramp   <= stepped_ramp;
            end
            plane_target <= angle_target;
        end
    end

    // -------------------------------------------------------------------------
    // Rotation stage 1: angle, quadrant fold, iterations 0 and 1
    // -------------------------------------------------------------------------

    wire [15:0] angle      = angle_ramp - phi;
    wire        fold       = (angle[15:14] == 2'b10) | ((angle[15:14] == 2'b01) & (angle[13:0] != 14'd0));
    wire [15:0] folded     = fold ? {~angle[15], angle[14:0]} : angle;
    wire [16:0] z0         = {folded[15], folded};
    wire [17:0] x0         = fold ? source_negative_x : source_x;
    wire [17:0] y0         = fold ? source_negative_y : source_y;
    wire [52:0] r1         = rotate_step(x0, y0, z0, 0, ATAN0);
    wire [52:0] r2         = rotate_step(r1[52:35], r1[34:17], r1[16:0], 1, ATAN1);

    reg  [17:0] rotate1_x;
    reg  [17:0] rotate1_y;
    reg  [16:0] rotate1_z;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotate1_x <= 18'd0;
            rotate1_y <= 18'd0;
            rotate1_z <= 17'd0;
        end else begin
            rotate1_x <= r2[52:35];
            rotate1_y <= r2[34:17];
            rotate1_z <= r2[16:0];
        end
    end

    // -------------------------------------------------------------------------
    // Rotation stages 2 to 6: iterations 2 to 11
    // -------------------------------------------------------------------------

    wire [52:0] r3  = rotate_step(rotate1_x, rotate1_y, rotate1_z, 2, ATAN2);
    wire [52:0] r4  = rotate_step(r3[52:35], r3[34:17], r3[16:0], 3, ATAN3);

    reg  [17:0] rotate2_x;
    reg  [17:0] rotate2_y;
    reg  [16:0] rotate2_z;

    wire [52:0] r5  = rotate_step(rotate2_x, rotate2_y, rotate2_z, 4, ATAN4);
    wire [52:0] r6  = rotate_step(r5[52:35], r5[34:17], r5[16:0], 5, ATAN5);

    reg  [17:0] rotate3_x;
    reg  [17:0] rotate3_y;
    reg  [16:0] rotate3_z;

    wire [52:0] r7  = rotate_step(rotate3_x, rotate3_y, rotate3_z, 6, ATAN6);
    wire [52:0] r8  = rotate_step(r7[52:35], r7[34:17], r7[16:0], 7, ATAN7);

    reg  [17:0] rotate4_x;
    reg  [17:0] rotate4_y;
    reg  [16:0] rotate4_z;

    wire [52:0] r9  = rotate_step(rotate4_x, rotate4_y, rotate4_z, 8, ATAN8);
    wire [52:0] r10 = rotate_step(r9[52:35], r9[34:17], r9[16:0], 9, ATAN9);

    reg  [17:0] rotate5_x;
    reg  [17:0] rotate5_y;
    reg  [16:0] rotate5_z;

    wire [52:0] r11 = rotate_step(rotate5_x, rotate5_y, rotate5_z, 10, ATAN10);
    wire [52:0] r12 = rotate_step(r11[52:35], r11[34:17], r11[16:0], 11, ATAN11);

    reg  [17:0] rotate6_x;
    reg  [17:0] rotate6_y;
    reg  [16:0] rotate6_z;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotate2_x <= 18'd0;
            rotate2_y <= 18'd0;
            rotate2_z <= 17'd0;
            rotate3_x <= 18'd0;
            rotate3_y <= 18'd0;
            rotate3_z <= 17'd0;
            rotate4_x <= 18'd0;
            rotate4_y <= 18'd0;
            rotate4_z <= 17'd0;
            rotate5_x <= 18'd0;
            rotate5_y <= 18'd0;
            rotate5_z <= 17'd0;
            rotate6_x <= 18'd0;
            rotate6_y <= 18'd0;
            rotate6_z <= 17'd0;
        end else begin
            rotate2_x <= r4[52:35];
            rotate2_y <= r4[34:17];
            rotate2_z <= r4[16:0];
            rotate3_x <= r6[52:35];
            rotate3_y <= r6[34:17];
            rotate3_z <= r6[16:0];
            rotate4_x <= r8[52:35];
            rotate4_y <= r8[34:17];
            rotate4_z <= r8[16:0];
            rotate5_x <= r10[52:35];
            rotate5_y <= r10[34:17];
            rotate5_z <= r10[16:0];
            rotate6_x <= r12[52:35];
            rotate6_y <= r12[34:17];
            rotate6_z <= r12[16:0];
        end
    end

    // -------------------------------------------------------------------------
    // Rotation stage 7: iterations 12 and 13
    // -------------------------------------------------------------------------

    wire [35:0] r14 = rotate_final(rotate6_x, rotate6_y, rotate6_z, 12, ATAN12);

    reg  [17:0] rotated_x;
    reg  [17:0] rotated_y;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rotated_x <= 18'd0;
            rotated_y <= 18'd0;
        end else begin
            rotated_x <= r14[35:18];
            rotated_y <= r14[17:0];
        end
    end

    // -------------------------------------------------------------------------
    // Plane requests and accumulate add
    // -------------------------------------------------------------------------

    // The bank and address go out with every slot's read request, also in a
    // first-write block, because the crossbar takes the write address of a
    // target from its read request six cycles earlier.
    wire [31:0] result_i = {{14{rotated_x[17]}}, rotated_x};
    wire [31:0] result_q = {{14{rotated_y[17]}}, rotated_y};
    wire [32:0] sum_i    = {plane_rdata[31], plane_rdata[31:0]} + {result_i[31], result_i};
    wire [32:0] sum_q    = {plane_rdata[63], plane_rdata[63:32]} + {result_q[31], result_q};
    wire        clamp_i  = sum_i[32] ^ sum_i[31];
    wire        clamp_q  = sum_q[32] ^ sum_q[31];
    wire [31:0] total_i  = clamp_i ? {sum_i[32], {31{~sum_i[32]}}} : sum_i[31:0];
    wire [31:0] total_q  = clamp_q ? {sum_q[32], {31{~sum_q[32]}}} : sum_q[31:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            plane_read    <= 1'b0;
            plane_bank    <= 3'd0;
            plane_address <= 10'd0;
            plane_write   <= 1'b0;
            plane_wdata   <= 64'd0;
            saturate_set  <= 1'b0;
            block_retired <= 1'b0;
        end else begin
            plane_read    <= active[10] & accumulate & ~first_write;
            plane_bank    <= plane_target[2:0];
            plane_address <= {row, plane_target[6:3]};
            plane_write   <= active[16] & accumulate;
            if (first_write)
                plane_wdata <= {result_q, result_i};
            else
                plane_wdata <= {total_q, total_i};
            saturate_set  <= active[16] & accumulate & ~first_write & (clamp_i | clamp_q);
            block_retired <= active[19] & ~active[18];
        end
    end

    // -------------------------------------------------------------------------
    // Assertions
    // -------------------------------------------------------------------------

    // Schedule of one block against the lane's first slot (edge 1): phi
    // arrives with the first angle at edge 9, reads start at edge 11 and
    // writes at edge 17, each write follows its target's read by six cycles,
    // and retirement comes 18 cycles after the last slot leaves edge 1.
    // Only the lane's own registers are taken through $past. The lane clock
    // stops between blocks, so a past value of another unit's register is
    // the one seen at the last lane edge, not in the previous core cycle.
    wire first_slot = active[1] & ~active[2];
    wire slots_done = active[2] & ~active[1];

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
            if (active[9] & ~active[10])
                assert (phi_valid);
            if (active[9] & ~active[10])
                assert (angle_target == first_target);
            if (plane_read & ~$past(plane_read))
                assert ($past(first_slot, 10));
            if (plane_write & ~$past(plane_write))
                assert ($past(first_slot, 16));
            if (plane_write & ~first_write)
                assert ($past(plane_read, 6));
            if (plane_read & $past(plane_read))
                assert (plane_bank == $past(plane_bank) + STEP[2:0]);
            if (block_retired)
                assert ($past(slots_done, 18));
        end
    end

endmodule
