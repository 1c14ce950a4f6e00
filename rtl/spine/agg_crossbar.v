module agg_crossbar #(
    parameter LANES     = 8,
    parameter BUS_WIDTH = 291
) (
    input  wire                 clk,
    input  wire                 rst_n,
    output wire                 advance,

    input  wire                 in_valid,
    input  wire [159:0]         in_pair,
    input  wire [3:0]           in_mask,
    input  wire [35:0]          in_slot,
    input  wire [23:0]          in_part,
    input  wire [63:0]          in_lane_hash,
    input  wire                 in_replay,
    input  wire [2:0]           in_lane,
    input  wire [LANES-1:0]     in_end,

    input  wire                 query_start,
    input  wire [9:0]           threshold,
    input  wire [3:0]           capacity,
    input  wire [15:0]          group_base,
    input  wire [LANES-1:0]     credit_return,
    input  wire [LANES-1:0]     burst_reserve,
    input  wire                 release_valid,
    input  wire [2:0]           release_lane,
    input  wire [2:0]           release_count,
    output reg  [LANES-1:0]     burst_room,

    output wire [BUS_WIDTH-1:0] bus
);

    localparam integer LANE_INDEX = LANES;
    localparam [3:0]   LANE_COUNT = LANE_INDEX[3:0];

    // lane of each slot
    wire [11:0] slot_lane;

    genvar i;
    genvar l;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_slot
            // lane = (h[31:16] * LANES) >> 16
            /* verilator lint_off UNUSEDSIGNAL */
            wire [19:0] scaled = {4'd0, in_lane_hash[16*i +: 16]} * {16'd0, LANE_COUNT};
            /* verilator lint_on UNUSEDSIGNAL */
            assign slot_lane[3*i +: 3] = in_replay ? in_lane : scaled[18:16];
        end
    endgenerate

    // select masks and needed credits per lane
    wire [4*LANES-1:0] lane_mask;
    wire [4*LANES-1:0] lane_need;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_select
            wire [3:0] mask;
            for (i = 0; i < 4; i = i + 1) begin : g_slot
                assign mask[i] = in_mask[i] & (slot_lane[3*i +: 3] == l);
            end
            assign lane_mask[4*l +: 4] = mask;
            assign lane_need[4*l]      = |mask;
            assign lane_need[4*l+1]    = (mask[0] & (mask[1] | mask[2] | mask[3])) | (mask[1] & (mask[2] | mask[3])) | (mask[2] & mask[3]);
            assign lane_need[4*l+2]    = (mask[0] & mask[1] & (mask[2] | mask[3])) | (mask[2] & mask[3] & (mask[0] | mask[1]));
            assign lane_need[4*l+3]    = &mask;
        end
    endgenerate

    // decision stage
    reg                 held_valid;
    reg                 held_replay;
    reg [159:0]         held_pair;
    reg [35:0]          held_slot;
    reg [23:0]          held_part;
    reg [4*LANES-1:0]   held_mask;
    reg [4*LANES-1:0]   held_need;
    reg [LANES-1:0]     held_end;

    reg [4*LANES-1:0]   credit_at_least;
    reg [6*LANES-1:0]   credit;
    reg [LANES-1:0]     returned;

    // need and credit are both thermometer codes of 1 to 4; a replay beat
    // had its credits reserved when its burst was read
    wire [LANES-1:0] lane_ok;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_ok
            assign lane_ok[l] = &(~held_need[4*l +: 4] | credit_at_least[4*l +: 4]);
        end
    endgenerate

    wire send        = held_valid & (held_replay | (&lane_ok));
    wire send_stream = send & ~held_replay;

    assign advance = ~held_valid | send;

    always @(posedge clk) begin
        if (!rst_n)
            held_valid <= 1'b0;
        else if (advance)
            held_valid <= in_valid;
    end

    always @(posedge clk) begin
        if (advance) begin
            held_replay <= in_replay;
            held_pair <= in_pair;
            held_slot <= in_slot;
            held_part <= in_part;
            held_mask <= lane_mask;
            held_need <= lane_need;
            held_end  <= in_end;
        end
    end

    // credit counters; a read burst reserves 16 credits when it is issued,
    // and the read scheduler gives back those of records that a beat lacks
    reg [LANES-1:0] reserved;
    reg [LANES-1:0] released;
    reg [2:0]       released_count;

    integer r;

    always @(posedge clk) begin
        if (!rst_n) begin
            returned <= {LANES{1'b0}};
            reserved <= {LANES{1'b0}};
            released <= {LANES{1'b0}};
        end else begin
            returned <= credit_return;
            reserved <= burst_reserve;
            for (r = 0; r < LANES; r = r + 1)
                released[r] <= release_valid & (release_lane == r[2:0]);
        end
    end

    always @(posedge clk) begin
        released_count <= release_count;
    end

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_credit
            wire [3:0] need  = held_need[4*l +: 4];
            wire [2:0] taken = {2'd0, need[0]} + {2'd0, need[1]} + {2'd0, need[2]} + {2'd0, need[3]};
            wire [5:0] back  = {5'd0, returned[l]} + (released[l] ? {3'd0, released_count} : 6'd0);
            wire [5:0] kept  = credit[6*l +: 6] + back - (reserved[l] ? 6'd16 : 6'd0);
            wire [5:0] spent = kept - {3'd0, taken};
            wire [5:0] next  = send_stream ? spent : kept;

            always @(posedge clk) begin
                if (!rst_n) begin
                    credit[6*l +: 6]          <= 6'd48;
                    credit_at_least[4*l +: 4] <= 4'b1111;
                    burst_room[l]             <= 1'b1;
                end else begin
                    credit[6*l +: 6]          <= next;
                    credit_at_least[4*l]      <= next >= 6'd1;
                    credit_at_least[4*l+1]    <= next >= 6'd2;
                    credit_at_least[4*l+2]    <= next >= 6'd3;
                    credit_at_least[4*l+3]    <= next >= 6'd4;
                    burst_room[l]             <= next >= 6'd16;
                end
            end
        end
    endgenerate

    // broadcast bus into the first column
    assign bus = {group_base, capacity, threshold, query_start,
                  held_end & {LANES{send}},
                  held_mask & {4*LANES{send}},
                  held_part, held_slot, held_pair};

endmodule
