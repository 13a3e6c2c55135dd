// -----------------------------------------------------------------------------
// drift_loop.v : phase, phase rate and start-time tracking loop
// -----------------------------------------------------------------------------

module drift_loop (
    input             clk,
    input             rst_n,
    input             clear,
    input             peak_valid,
    input      [6:0]  peak_index,
    input      [15:0] peak_phase,
    input             first_block,
    input             reference,
    input             sweep0,
    input      [3:0]  kp,
    input      [3:0]  ki,
    input      [3:0]  kt,
    input      [15:0] ramp_gain,
    output reg        phi_valid,
    output reg [15:0] phi,
    output reg [15:0] omega,
    output reg [15:0] tau,
    output reg [7:0]  shift,
    output reg [15:0] ramp
);

    // -------------------------------------------------------------------------
    // Errors
    // -------------------------------------------------------------------------

    reg  [6:0]  reference_index;
    reg         phase_update;
    reg         phase_load;
    reg  [15:0] phase_error;
    reg  [15:0] phase_predicted;
    reg  [15:0] phase_measured;
    reg         delay_update;
    reg  [16:0] delay_error;

    wire [7:0]  index_change = {1'b0, peak_index} - {1'b0, reference_index};
    wire [16:0] delay_target = {index_change[7], index_change, 8'd0};
    wire        measure_delay = peak_valid & reference & ~sweep0;
    wire        take_reference = peak_valid & reference & sweep0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reference_index <= 7'd0;
            phase_update    <= 1'b0;
            phase_load      <= 1'b0;
            phase_error     <= 16'd0;
            phase_predicted <= 16'd0;
            phase_measured  <= 16'd0;
            delay_update    <= 1'b0;
            delay_error     <= 17'd0;
        end else if (clear) begin
            reference_index <= 7'd0;
            phase_update    <= 1'b0;
            delay_update    <= 1'b0;
        end else begin
            phase_update    <= peak_valid;
            phase_load      <= first_block;
            phase_error     <= peak_phase - phi - omega;
            phase_predicted <= phi + omega;
            phase_measured  <= peak_phase;
            delay_update    <= measure_delay;
            delay_error     <= delay_target - {tau[15], tau};
            if (take_reference)
                reference_index <= peak_index;
        end
    end

    // -------------------------------------------------------------------------
    // State update
    // -------------------------------------------------------------------------

    wire [15:0] phase_step = $signed(phase_error) >>> kp;
    wire [15:0] rate_step  = $signed(phase_error) >>> ki;
    wire [16:0] delay_step = $signed(delay_error) >>> kt;
    wire [17:0] delay_sum  = {{2{tau[15]}}, tau} + {delay_step[16], delay_step};
    wire        delay_high = ~delay_sum[17] & (delay_sum[16] | delay_sum[15]);
    wire        delay_low  = delay_sum[17] & ~(delay_sum[16] & delay_sum[15]);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phi_valid <= 1'b0;
            phi       <= 16'd0;
            omega     <= 16'd0;
            tau       <= 16'd0;
        end else if (clear) begin
            phi_valid <= 1'b0;
            phi       <= 16'd0;
            omega     <= 16'd0;
            tau       <= 16'd0;
        end else begin
            phi_valid <= phase_update;
            if (phase_update & phase_load)
                phi <= phase_measured;
            if (phase_update & ~phase_load) begin
                phi   <= phase_predicted + phase_step;
                omega <= omega + rate_step;
            end
            if (delay_update & delay_high)
                tau <= 16'h7fff;
            else if (delay_update & delay_low)
                tau <= 16'h8000;
            else if (delay_update)
                tau <= delay_sum[15:0];
        end
    end

    // -------------------------------------------------------------------------
    // Shift and ramp
    // -------------------------------------------------------------------------

    // s = -((tau + 128) >>> 8) and f = tau + 256 s reduce to the high byte of
    // tau rounded by bit 7, and to the low byte of tau taken as signed.
    wire [8:0]  rounded_bins = {tau[15], tau[15:8]} + {8'd0, tau[7]};
    wire [8:0]  whole_bins   = 9'd0 - rounded_bins;
    wire [20:0] gain_low     = $signed(ramp_gain) * $signed({1'b0, tau[3:0]});
    wire [19:0] gain_high    = $signed(ramp_gain) * $signed(tau[7:4]);

    reg  [20:0] ramp_low;
    reg  [19:0] ramp_high;

    wire [23:0] ramp_product = {{3{ramp_low[20]}}, ramp_low} + {ramp_high, 4'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ramp_low  <= 21'd0;
            ramp_high <= 20'd0;
            shift     <= 8'd0;
            ramp      <= 16'd0;
        end else begin
            ramp_low  <= gain_low;
            ramp_high <= gain_high;
            shift     <= whole_bins[7:0];
            ramp      <= ramp_product[23:8];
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

    // tau moves only towards targets of at most 127 bins, so s fits in 8 bits
    always @(posedge clk) begin
        if (rst_n && reset_seen)
            assert (whole_bins[8] == whole_bins[7]);
    end

endmodule
