module agg_ingress #(
    parameter LANES = 8
) (
    input  wire             clk,
    input  wire             port_rst_n,
    input  wire             rst_n,

    input  wire             s_axis_tvalid,
    output wire             s_axis_tready,
    input  wire [255:0]     s_axis_tdata,
    input  wire [31:0]      s_axis_tkeep,
    input  wire             s_axis_tlast,

    input  wire             query_start,
    input  wire             stream_open,
    input  wire [15:0]      group_base,
    output wire             stream_last_taken,

    input  wire             replay_valid,
    output wire             replay_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [255:0]     replay_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [2:0]       replay_lane,
    input  wire             replay_error,
    input  wire             replay_end,

    input  wire             advance,
    output reg              beat_valid,
    output reg  [159:0]     beat_pair,
    output reg  [3:0]       beat_mask,
    output reg              beat_replay,
    output reg  [2:0]       beat_lane,
    output reg  [LANES-1:0] beat_end,

    output reg  [31:0]      pairs_in,
    output reg  [31:0]      out_of_block,
    output reg              out_of_block_seen
);

    wire         stream_valid;
    wire [288:0] stream_beat;
    wire         port_take = s_axis_tvalid & s_axis_tready;

    // tready falls right after the beat with TLAST
    agg_skid_buffer #(.WIDTH(289)) u_skid (
        .clk       (clk),
        .rst_n     (port_rst_n),
        .open      (stream_open & ~(port_take & s_axis_tlast)),
        .in_valid  (s_axis_tvalid),
        .in_ready  (s_axis_tready),
        .in_data   ({s_axis_tlast, s_axis_tkeep, s_axis_tdata}),
        .out_valid (stream_valid),
        .out_ready (advance),
        .out_data  (stream_beat)
    );

    assign stream_last_taken = port_take & s_axis_tlast;
    assign replay_ready      = advance & ~stream_valid;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [255:0] stream_data = stream_beat[255:0];
    /* verilator lint_on UNUSEDSIGNAL */
    wire [31:0]  stream_keep = stream_beat[287:256];
    wire         stream_last = stream_beat[288];
    wire         stream_take = advance & stream_valid;

    // slot checks
    wire [159:0] stream_pair;
    wire [159:0] record_pair;
    wire [3:0]   present;
    wire [3:0]   in_block;
    wire [3:0]   record_valid;
    wire [3:0]   duplicate;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_slot
            assign stream_pair[40*i +: 40] = stream_data[64*i +: 40];
            assign record_pair[40*i +: 40] = replay_data[64*i +: 40];
            assign present[i]              = &stream_keep[8*i +: 8];
            assign in_block[i]             = stream_data[64*i+40 +: 16] == group_base;
            assign record_valid[i]         = replay_data[64*i+56];
        end
    endgenerate

    wire [3:0] candidate = present & in_block;

    agg_dup_filter u_filter (
        .clk       (clk),
        .rst_n     (rst_n),
        .clear     (query_start),
        .update    (stream_take),
        .pair      (stream_pair),
        .candidate (candidate),
        .duplicate (duplicate)
    );

    // stage register
    always @(posedge clk) begin
        if (!rst_n)
            beat_valid <= 1'b0;
        else if (advance)
            beat_valid <= stream_valid | replay_valid;
    end

    always @(posedge clk) begin
        if (advance) begin
            if (stream_valid) begin
                beat_pair   <= stream_pair;
                beat_mask   <= candidate & ~duplicate;
                beat_replay <= 1'b0;
                beat_lane   <= 3'd0;
                beat_end    <= {LANES{stream_last}};
            end else begin
                beat_pair   <= record_pair;
                beat_mask   <= record_valid & {4{~replay_error}};
                beat_replay <= 1'b1;
                beat_lane   <= replay_lane;
                beat_end    <= {{(LANES-1){1'b0}}, replay_end} << replay_lane;
            end
        end
    end

    // stream counters, one cycle behind the port handshake, so that beats
    // held in the skid buffer during a stall are already counted
    reg       count_valid;
    reg [2:0] present_count;
    reg [2:0] outside_count;

    wire [3:0] port_present;
    wire [3:0] port_outside;

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_port
            assign port_present[i] = &s_axis_tkeep[8*i +: 8];
            assign port_outside[i] = port_present[i] & (s_axis_tdata[64*i+40 +: 16] != group_base);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            count_valid   <= 1'b0;
            present_count <= 3'd0;
            outside_count <= 3'd0;
        end else begin
            count_valid   <= port_take;
            present_count <= {2'b0, port_present[0]} + {2'b0, port_present[1]} + {2'b0, port_present[2]} + {2'b0, port_present[3]};
            outside_count <= {2'b0, port_outside[0]} + {2'b0, port_outside[1]} + {2'b0, port_outside[2]} + {2'b0, port_outside[3]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pairs_in          <= 32'd0;
            out_of_block      <= 32'd0;
            out_of_block_seen <= 1'b0;
        end else if (query_start) begin
            pairs_in          <= 32'd0;
            out_of_block      <= 32'd0;
            out_of_block_seen <= 1'b0;
        end else if (count_valid) begin
            pairs_in     <= pairs_in + {29'd0, present_count};
            out_of_block <= out_of_block + {29'd0, outside_count};
            if (outside_count != 3'd0)
                out_of_block_seen <= 1'b1;
        end
    end

endmodule
