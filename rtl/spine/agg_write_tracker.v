module agg_write_tracker #(
    parameter ENTRIES = 16
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       insert,
    input  wire [6:0] insert_id,
    input  wire       remove,
    input  wire [6:0] remove_id,
    input  wire [6:0] query_id,
    output wire       query_pending,
    output wire       full,
    output wire       empty
);

    // one entry per burst between its grant and its write response
    reg [ENTRIES-1:0] entry_valid;
    reg [7*ENTRIES-1:0] entry_id;

    wire [ENTRIES-1:0] remove_match;
    wire [ENTRIES-1:0] query_match;

    genvar e;
    generate
        for (e = 0; e < ENTRIES; e = e + 1) begin : g_entry
            assign remove_match[e] = entry_valid[e] & (entry_id[7*e +: 7] == remove_id);
            assign query_match[e]  = entry_valid[e] & (entry_id[7*e +: 7] == query_id);
        end
    endgenerate

    wire [ENTRIES-1:0] free         = ~entry_valid;
    wire [ENTRIES-1:0] insert_slot  = free & ~(free - 1'b1) & {ENTRIES{insert}};
    wire [ENTRIES-1:0] remove_slot  = remove_match & ~(remove_match - 1'b1) & {ENTRIES{remove}};

    assign query_pending = |query_match;
    assign full          = &entry_valid;
    assign empty         = ~|entry_valid;

    always @(posedge clk) begin
        if (!rst_n)
            entry_valid <= {ENTRIES{1'b0}};
        else
            entry_valid <= (entry_valid & ~remove_slot) | insert_slot;
    end

    integer k;
    always @(posedge clk) begin
        for (k = 0; k < ENTRIES; k = k + 1) begin
            if (insert_slot[k])
                entry_id[7*k +: 7] <= insert_id;
        end
    end

endmodule
