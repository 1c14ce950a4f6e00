module agg_skid_buffer #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             open,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg             main_valid;
    reg [WIDTH-1:0] main_data;
    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;
    reg             ready_q;

    wire take      = in_valid & ready_q;
    wire main_free = ~main_valid | out_ready;
    wire skid_next = ~main_free & (skid_valid | take);

    // in_ready comes from a register, so it is computed from the next state
    always @(posedge clk) begin
        if (!rst_n) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            ready_q    <= 1'b0;
        end else begin
            if (main_free)
                main_valid <= skid_valid | take;
            skid_valid <= skid_next;
            ready_q    <= open & ~skid_next;
        end
    end

    always @(posedge clk) begin
        if (main_free & skid_valid)
            main_data <= skid_data;
        else if (main_free & take)
            main_data <= in_data;
        if (~main_free & take)
            skid_data <= in_data;
    end

    assign in_ready  = ready_q;
    assign out_valid = main_valid;
    assign out_data  = main_data;

endmodule
