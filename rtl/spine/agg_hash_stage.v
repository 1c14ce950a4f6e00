module agg_hash_stage #(
    parameter LANES = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             advance,
    input  wire [15:0]      group_base,

    input  wire             in_valid,
    input  wire [159:0]     in_pair,
    input  wire [3:0]       in_mask,
    input  wire             in_replay,
    input  wire [2:0]       in_lane,
    input  wire [LANES-1:0] in_end,

    output reg              out_valid,
    output reg  [159:0]     out_pair,
    output reg  [3:0]       out_mask,
    output reg  [35:0]      out_slot,
    output reg  [23:0]      out_part,
    output reg  [63:0]      out_lane_hash,
    output reg              out_replay,
    output reg  [2:0]       out_lane,
    output reg  [LANES-1:0] out_end
);

    // the upper 16 pair bits are GROUP_BASE for every pair that reaches
    // this stage, so their share of the hash is computed once per query
    wire [31:0] base_hash;
    reg  [31:0] base_term;

    agg_hasher u_base (
        .pair ({group_base, 40'd0}),
        .hash (base_hash)
    );

    always @(posedge clk) begin
        base_term <= base_hash;
    end

    wire [127:0] hash;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_hasher
            wire [31:0] low_hash;
            agg_hasher u_hasher (
                .pair ({16'd0, in_pair[40*i +: 40]}),
                .hash (low_hash)
            );
            assign hash[32*i +: 32] = low_hash ^ base_term;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else if (advance)
            out_valid <= in_valid;
    end

    integer slot;
    always @(posedge clk) begin
        if (advance) begin
            out_pair   <= in_pair;
            out_mask   <= in_mask;
            out_replay <= in_replay;
            out_lane   <= in_lane;
            out_end    <= in_end;
            for (slot = 0; slot < 4; slot = slot + 1) begin
                out_slot[9*slot +: 9]       <= hash[32*slot +: 9];
                out_part[6*slot +: 6]       <= hash[32*slot+9 +: 6];
                out_lane_hash[16*slot +: 16] <= hash[32*slot+16 +: 16];
            end
        end
    end

endmodule
