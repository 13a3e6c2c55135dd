// -----------------------------------------------------------------------------
// accum_crossbar.v : lane to bank routing, bank pipelines, banks and dump port
// -----------------------------------------------------------------------------

module accum_crossbar #(
    parameter LANES = 2
) (
    input                 clk,
    input                 rst_n,
    input  [LANES-1:0]    lane_read,
    input  [LANES-1:0]    lane_write,
    input  [3*LANES-1:0]  lane_bank,
    input  [10*LANES-1:0] lane_address,
    input  [64*LANES-1:0] lane_wdata,
    output [64*LANES-1:0] lane_rdata,
    input                 window,
    input                 dump_request,
    input                 dump_write,
    input  [12:0]         dump_cell,
    input  [63:0]         dump_wdata,
    output                dump_grant,
    output reg            dump_rvalid,
    output reg [63:0]     dump_rdata,
    output                dump_busy,
    output reg            plane_write,
    output [31:0]         bank_latency
);

    // Requests at each bank: the lanes' reads, the lanes' writes, the dump port
    localparam REQUESTS = 2 * LANES + 1;
    localparam DUMP     = 2 * LANES;

    genvar k;
    genvar n;
    integer bank;
    integer lane;

    // -------------------------------------------------------------------------
    // Lane write addresses
    // -------------------------------------------------------------------------

    // A lane presents the bank and word address of a target with its read
    // request at edge 11 + c and sends the sum at edge 17 + c, so each lane's
    // addresses are kept for six cycles and a write goes to the address that
    // the lane presented six cycles before it. Stage 4 of the same line
    // selects the bank whose read data returns to the lane.
    reg  [78*LANES-1:0] pending;
    wire [3*LANES-1:0]  write_bank;
    wire [10*LANES-1:0] write_address;
    wire [3*LANES-1:0]  return_bank;

    generate
        for (n = 0; n < LANES; n = n + 1) begin : lane_line
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    pending[78*n +: 78] <= 78'd0;
                else
                    pending[78*n +: 78] <= {pending[78*n +: 65], lane_bank[3*n +: 3], lane_address[10*n +: 10]};
            end

            assign write_bank[3*n +: 3]     = pending[78*n + 75 +: 3];
            assign write_address[10*n +: 10] = pending[78*n + 65 +: 10];
            assign return_bank[3*n +: 3]    = pending[78*n + 49 +: 3];
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Requests and dump grant
    // -------------------------------------------------------------------------

    wire [8*REQUESTS-1:0] requests;
    wire [7:0]            lane_busy;

    // The dump port is served only outside the accumulation window and only
    // at a bank that no lane addresses in the same cycle.
    assign dump_grant = dump_request & ~window & ~lane_busy[dump_cell[2:0]];

    generate
        for (k = 0; k < 8; k = k + 1) begin : bank_requests
            for (n = 0; n < LANES; n = n + 1) begin : lane_requests
                assign requests[REQUESTS*k + n]         = lane_read[n] & (lane_bank[3*n +: 3] == k);
                assign requests[REQUESTS*k + LANES + n] = lane_write[n] & (write_bank[3*n +: 3] == k);
            end

            assign lane_busy[k]                   = |requests[REQUESTS*k +: 2*LANES];
            assign requests[REQUESTS*k + DUMP]    = dump_grant & (dump_cell[2:0] == k);
        end
    endgenerate

    // -------------------------------------------------------------------------
    // Crossbar output registers
    // -------------------------------------------------------------------------

    // Requests at one bank never meet (see the assertions), so the routing
    // is an AND-OR of the selected sources.
    reg  [7:0]   next_enable;
    reg  [7:0]   next_write;
    reg  [79:0]  next_address;
    reg  [511:0] next_wdata;

    always @* begin
        next_enable  = 8'd0;
        next_write   = 8'd0;
        next_address = 80'd0;
        next_wdata   = 512'd0;
        for (bank = 0; bank < 8; bank = bank + 1) begin
            for (lane = 0; lane < LANES; lane = lane + 1) begin
                if (requests[REQUESTS*bank + lane]) begin
                    next_enable[bank]            = 1'b1;
                    next_address[10*bank +: 10]  = next_address[10*bank +: 10] | lane_address[10*lane +: 10];
                end
                if (requests[REQUESTS*bank + LANES + lane]) begin
                    next_enable[bank]            = 1'b1;
                    next_write[bank]             = 1'b1;
                    next_address[10*bank +: 10]  = next_address[10*bank +: 10] | write_address[10*lane +: 10];
                    next_wdata[64*bank +: 64]    = next_wdata[64*bank +: 64] | lane_wdata[64*lane +: 64];
                end
            end
            if (requests[REQUESTS*bank + DUMP]) begin
                next_enable[bank]                = 1'b1;
                next_write[bank]                 = dump_write;
                next_address[10*bank +: 10]      = next_address[10*bank +: 10] | dump_cell[12:3];
                next_wdata[64*bank +: 64]        = next_wdata[64*bank +: 64] | dump_wdata;
            end
        end
    end

    reg  [7:0]   output_enable;
    reg  [7:0]   output_write;
    reg  [79:0]  output_address;
    reg  [511:0] output_wdata;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_enable  <= 8'd0;
            output_write   <= 8'd0;
            output_address <= 80'd0;
            output_wdata   <= 512'd0;
            plane_write    <= 1'b0;
        end else begin
            output_enable  <= next_enable;
            output_write   <= next_write;
            output_address <= next_address;
            output_wdata   <= next_wdata;
            plane_write    <= |(output_enable & output_write);
        end
    end

    // -------------------------------------------------------------------------
    // Bank pipelines
    // -------------------------------------------------------------------------

    // Every bank has an input register and a read register beside its macro,
    // so every bank takes a write two cycles and answers a read four cycles
    // after the crossbar output register. The access and read valid flags
    // follow a read through the same stages for the latency measurement.

    // Bank 0
    reg         bank0_enable_q;
    reg         bank0_write_q;
    reg  [9:0]  bank0_address_q;
    reg  [63:0] bank0_wdata_q;
    reg         bank0_access_q;
    reg         bank0_rvalid_q;
    reg  [63:0] bank0_rdata_q;
    wire [63:0] bank0_dout;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank0_enable_q  <= 1'b0;
            bank0_write_q   <= 1'b0;
            bank0_address_q <= 10'd0;
            bank0_wdata_q   <= 64'd0;
            bank0_access_q  <= 1'b0;
            bank0_rvalid_q  <= 1'b0;
            bank0_rdata_q   <= 64'd0;
        end else begin
            bank0_enable_q  <= output_enable[0];
            bank0_write_q   <= output_write[0];
            bank0_address_q <= output_address[0 +: 10];
            bank0_wdata_q   <= output_wdata[0 +: 64];
            bank0_access_q  <= bank0_enable_q & ~bank0_write_q;
            bank0_rvalid_q  <= bank0_access_q;
            bank0_rdata_q   <= bank0_dout;
        end
    end

    sram_1p_1024x64 u_bank0 (
        .clk     (clk),
        .enable  (bank0_enable_q),
        .write   (bank0_write_q),
        .address (bank0_address_q),
        .wdata   (bank0_wdata_q),
        .rdata   (bank0_dout)
    );

    // Bank 1
    reg         bank1_enable_q;
    reg         bank1_write_q;
    reg  [9:0]  bank1_address_q;
    reg  [63:0] bank1_wdata_q;
    reg         bank1_access_q;
    reg         bank1_rvalid_q;
    reg  [63:0] bank1_rdata_q;
    wire [63:0] bank1_dout;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank1_enable_q  <= 1'b0;
            bank1_write_q   <= 1'b0;
            bank1_address_q <= 10'd0;
            bank1_wdata_q   <= 64'd0;
            bank1_access_q  <= 1'b0;
            bank1_rvalid_q  <= 1'b0;
            bank1_rdata_q   <= 64'd0;
        end else begin
            bank1_enable_q  <= output_enable[1];
            bank1_write_q   <= output_write[1];
            bank1_address_q <= output_address[10 +: 10];
            bank1_wdata_q   <= output_wdata[64 +: 64];
            bank1_access_q  <= bank1_enable_q & ~bank1_write_q;
            bank1_rvalid_q  <= bank1_access_q;
            bank1_rdata_q   <= bank1_dout;
        end
    end

    sram_1p_1024x64 u_bank1 (
        .clk     (clk),
        .enable  (bank1_enable_q),
        .write   (bank1_write_q),
        .address (bank1_address_q),
        .wdata   (bank1_wdata_q),
        .rdata   (bank1_dout)
    );

    // Bank 2
    reg         bank2_enable_q;
    reg         bank2_write_q;
    reg  [9:0]  bank2_address_q;
    reg  [63:0] bank2_wdata_q;
    reg         bank2_access_q;
    reg         bank2_rvalid_q;
    reg  [63:0] bank2_rdata_q;
    wire [63:0] bank2_dout;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank2_enable_q  <= 1'b0;
            bank2_write_q   <= 1'b0;
            bank2_address_q <= 10'd0;
            bank2_wdata_q   <= 64'd0;
            bank2_access_q  <= 1'b0;
            bank2_rvalid_q  <= 1'b0;
            bank2_rdata_q   <= 64'd0;
        end else begin
            bank2_enable_q  <= output_enable[2];
            bank2_write_q   <= output_write[2];
            bank2_address_q <= output_address[20 +: 10];
            bank2_wdata_q   <= output_wdata[128 +: 64];
            bank2_access_q  <= bank2_enable_q & ~bank2_write_q;
            bank2_rvalid_q  <= bank2_access_q;
            bank2_rdata_q   <= bank2_dout;
        end
    end

    sram_1p_1024x64 u_bank2 (
        .clk     (clk),
        .enable  (bank2_enable_q),
        .write   (bank2_write_q),
        .address (bank2_address_q),
        .wdata   (bank2_wdata_q),
        .rdata   (bank2_dout)
    );

    // Bank 3
    reg         bank3_enable_q;
    reg         bank3_write_q;
    reg  [9:0]  bank3_address_q;
    reg  [63:0] bank3_wdata_q;
    reg         bank3_access_q;
    reg         bank3_rvalid_q;
    reg  [63:0] bank3_rdata_q;
    wire [63:0] bank3_dout;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank3_enable_q  <= 1'b0;
            bank3_write_q   <= 1'b0;
            bank3_address_q <= 10'd0;
            bank3_wdata_q   <= 64'd0;
            bank3_access_q  <= 1'b0;
            bank3_rvalid_q  <= 1'b0;
            bank3_rdata_q   <= 64'd0;
        end else begin
            bank3_enable_q  <= output_enable[3];
            bank3_write_q   <= output_write[3];
            bank3_address_q <= output_address[30 +: 10];
            bank3_wdata_q   <= output_wdata[192 +: 64];
            bank3_access_q  <= bank3_enable_q & ~bank3_write_q;
            bank3_rvalid_q  <= bank3_access_q;
            bank3_rdata_q   <= bank3_dout;
        end
    end

    sram_1p_1024x64 u_bank3 (
        .clk     (clk),
        .enable  (bank3_enable_q),
        .write   (bank3_write_q),
        .address (bank3_address_q),
        .wdata   (bank3_wdata_q),
        .rdata   (bank3_dout)
    );

    // Bank 4
    reg         bank4_enable_q;
    reg         bank4_write_q;
    reg  [9:0]  bank4_address_q;
    reg  [63:0] bank4_wdata_q;
    reg         bank4_access_q;
    reg         bank4_rvalid_q;
    reg  [63:0] bank4_rdata_q;
    wire [63:0] bank4_dout;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank4_enable_q  <= 1'b0;
            bank4_write_q   <= 1'b0;
            bank4_address_q <= 10'd0;
            bank4_wdata_q   <= 64'd0;
            bank4_access_q  <= 1'b0;
            bank4_rvalid_q  <= 1'b0;
            bank4_rdata_q   <= 64'd0;
        end else begin
            bank4_enable_q  <= output_enable[4];
            bank4_write_q   <= output_write[4];
            bank4_address_q <= output_address[40 +: 10];
            bank4_wdata_q   <= output_wdata[256 +: 64];
            bank4_access_q  <= bank4_enable_q & ~bank4_write_q;
            bank4_rvalid_q  <= bank4_access_q;
            bank4_rdata_q   <= bank4_dout;
        end
    end

    sram_1p_1024x64 u_bank4 (
        .clk     (clk),
        .enable  (bank4_enable_q),
        .write   (bank4_write_q),
        .address (bank4_address_q),
        .wdata   (bank4_wdata_q),
        .rdata   (bank4_dout)
    );

    // Bank 5
    reg         bank5_enable_q;
    reg         bank5_write_q;
    reg  [9:0]  bank5_address_q;
    reg  [63:0] bank5_wdata_q;
    reg         bank5_access_q;
    reg         bank5_rvalid_q;
    reg  [63:0] bank5_rdata_q;
    wire [63:0] bank5_dout;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank5_enable_q  <= 1'b0;
            bank5_write_q   <= 1'b0;
            bank5_address_q <= 10'd0;
            bank5_wdata_q   <= 64'd0;
            bank5_access_q  <= 1'b0;
            bank5_rvalid_q  <= 1'b0;
            bank5_rdata_q   <= 64'd0;
        end else begin
            bank5_enable_q  <= output_enable[5];
            bank5_write_q   <= output_write[5];
            bank5_address_q <= output_address[50 +: 10];
            bank5_wdata_q   <= output_wdata[320 +: 64];
            bank5_access_q  <= bank5_enable_q & ~bank5_write_q;
            bank5_rvalid_q  <= bank5_access_q;
            bank5_rdata_q   <= bank5_dout;
        end
    end

    sram_1p_1024x64 u_bank5 (
        .clk     (clk),
        .enable  (bank5_enable_q),
        .write   (bank5_write_q),
        .address (bank5_address_q),
        .wdata   (bank5_wdata_q),
        .rdata   (bank5_dout)
    );

    // Bank 6
    reg         bank6_enable_q;
    reg         bank6_write_q;
    reg  [9:0]  bank6_address_q;
    reg  [63:0] bank6_wdata_q;
    reg         bank6_access_q;
    reg         bank6_rvalid_q;
    reg  [63:0] bank6_rdata_q;
    wire [63:0] bank6_dout;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank6_enable_q  <= 1'b0;
            bank6_write_q   <= 1'b0;
            bank6_address_q <= 10'd0;
            bank6_wdata_q   <= 64'd0;
            bank6_access_q  <= 1'b0;
            bank6_rvalid_q  <= 1'b0;
            bank6_rdata_q   <= 64'd0;
        end else begin
            bank6_enable_q  <= output_enable[6];
            bank6_write_q   <= output_write[6];
            bank6_address_q <= output_address[60 +: 10];
            bank6_wdata_q   <= output_wdata[384 +: 64];
            bank6_access_q  <= bank6_enable_q & ~bank6_write_q;
            bank6_rvalid_q  <= bank6_access_q;
            bank6_rdata_q   <= bank6_dout;
        end
    end

    sram_1p_1024x64 u_bank6 (
        .clk     (clk),
        .enable  (bank6_enable_q),
        .write   (bank6_write_q),
        .address (bank6_address_q),
        .wdata   (bank6_wdata_q),
        .rdata   (bank6_dout)
    );

    // Bank 7
    reg         bank7_enable_q;
    reg         bank7_write_q;
    reg  [9:0]  bank7_address_q;
    reg  [63:0] bank7_wdata_q;
    reg         bank7_access_q;
    reg         bank7_rvalid_q;
    reg  [63:0] bank7_rdata_q;
    wire [63:0] bank7_dout;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank7_enable_q  <= 1'b0;
            bank7_write_q   <= 1'b0;
            bank7_address_q <= 10'd0;
            bank7_wdata_q   <= 64'd0;
            bank7_access_q  <= 1'b0;
            bank7_rvalid_q  <= 1'b0;
            bank7_rdata_q   <= 64'd0;
        end else begin
            bank7_enable_q  <= output_enable[7];
            bank7_write_q   <= output_write[7];
            bank7_address_q <= output_address[70 +: 10];
            bank7_wdata_q   <= output_wdata[448 +: 64];
            bank7_access_q  <= bank7_enable_q & ~bank7_write_q;
            bank7_rvalid_q  <= bank7_access_q;
            bank7_rdata_q   <= bank7_dout;
        end
    end

    sram_1p_1024x64 u_bank7 (
        .clk     (clk),
        .enable  (bank7_enable_q),
        .write   (bank7_write_q),
        .address (bank7_address_q),
        .wdata   (bank7_wdata_q),
        .rdata   (bank7_dout)
    );

    wire [511:0] bank_rdata  = {bank7_rdata_q, bank6_rdata_q, bank5_rdata_q, bank4_rdata_q,
                                bank3_rdata_q, bank2_rdata_q, bank1_rdata_q, bank0_rdata_q};
    wire [7:0]   bank_rvalid = {bank7_rvalid_q, bank6_rvalid_q, bank5_rvalid_q, bank4_rvalid_q,
                                bank3_rvalid_q, bank2_rvalid_q, bank1_rvalid_q, bank0_rvalid_q};

    // -------------------------------------------------------------------------
    // Crossbar return registers
    // -------------------------------------------------------------------------

    reg  [64*LANES-1:0] return_data;

    generate
        for (n = 0; n < LANES; n = n + 1) begin : lane_return
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    return_data[64*n +: 64] <= 64'd0;
                else
                    return_data[64*n +: 64] <= bank_rdata[64*return_bank[3*n +: 3] +: 64];
            end
        end
    endgenerate

    assign lane_rdata = return_data;

    // -------------------------------------------------------------------------
    // Dump port
    // -------------------------------------------------------------------------

    // A granted dump access moves through the stages of the lanes' accesses,
    // and a read returns on dump_rvalid four cycles after the crossbar output
    // register. The crossbar clock runs while dump_busy is high, which covers
    // the cycle of dump_rvalid so that it falls again.
    reg  [4:1] dump_valid;
    reg  [4:1] dump_read;
    reg  [11:0] dump_bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dump_valid  <= 4'd0;
            dump_read   <= 4'd0;
            dump_bank   <= 12'd0;
            dump_rvalid <= 1'b0;
            dump_rdata  <= 64'd0;
        end else begin
            dump_valid  <= {dump_valid[3:1], dump_grant};
            dump_read   <= {dump_read[3:1], ~dump_write};
            dump_bank   <= {dump_bank[8:0], dump_cell[2:0]};
            dump_rvalid <= dump_valid[4] & dump_read[4];
            if (dump_valid[4] & dump_read[4])
                dump_rdata <= bank_rdata[64*dump_bank[11:9] +: 64];
        end
    end

    assign dump_busy = (|dump_valid) | dump_rvalid;

    // -------------------------------------------------------------------------
    // Bank read latency
    // -------------------------------------------------------------------------

    // Each bank's timer restarts when a read enters its crossbar output
    // register, and its latency is taken when that read's data enters a
    // return register. A lane returns to a bank every four cycles, so a new
    // read can start at the edge that ends the previous one.
    reg  [23:0] read_timer;
    reg  [31:0] read_latency;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_timer   <= 24'd0;
            read_latency <= 32'd0;
        end else begin
            for (bank = 0; bank < 8; bank = bank + 1) begin
                if (bank_rvalid[bank])
                    read_latency[4*bank +: 4] <= {1'b0, read_timer[3*bank +: 3]} + 4'd1;
                if (next_enable[bank] & ~next_write[bank])
                    read_timer[3*bank +: 3] <= 3'd0;
                else if (read_timer[3*bank +: 3] != 3'd7)
                    read_timer[3*bank +: 3] <= read_timer[3*bank +: 3] + 3'd1;
            end
        end
    end

    assign bank_latency = read_latency;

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

    // No bank sees two requests in one cycle, and lane traffic never overlaps
    // a dump access in the pipeline.
    always @(posedge clk) begin
        if (rst_n && reset_seen) begin
            for (bank = 0; bank < 8; bank = bank + 1)
                assert ($onehot0(requests[REQUESTS*bank +: REQUESTS]));
            if ((|lane_read) | (|lane_write))
                assert (~dump_busy);
        end
    end

endmodule
