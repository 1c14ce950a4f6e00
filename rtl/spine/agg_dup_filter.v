module agg_dup_filter (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         clear,
    input  wire         update,
    input  wire [159:0] pair,
    input  wire [3:0]   candidate,
    output wire [3:0]   duplicate
);

    // pairs are compared on their low 40 bits, which is exact because
    // only pairs inside the group block are candidates
    reg [159:0] previous_pair;
    reg [3:0]   previous_valid;

    genvar i;
    genvar j;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_slot
            wire [3:0] same_beat;
            wire [3:0] last_beat;
            for (j = 0; j < 4; j = j + 1) begin : g_other
                if (j < i) begin : g_earlier
                    assign same_beat[j] = candidate[j] & (pair[40*i +: 40] == pair[40*j +: 40]);
                end else begin : g_later
                    assign same_beat[j] = 1'b0;
                end
                assign last_beat[j] = previous_valid[j] & (pair[40*i +: 40] == previous_pair[40*j +: 40]);
            end
            assign duplicate[i] = (|same_beat) | (|last_beat);
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n)
            previous_valid <= 4'b0;
        else if (clear)
            previous_valid <= 4'b0;
        else if (update)
            previous_valid <= candidate;
    end

    always @(posedge clk) begin
        if (update)
            previous_pair <= pair;
    end

endmodule
