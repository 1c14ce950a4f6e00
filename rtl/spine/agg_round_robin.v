module agg_round_robin #(
    parameter N = 8
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire [N-1:0] request,
    input  wire         accept,
    output wire [N-1:0] grant
);

    reg [N-1:0] priority_mask;

    wire [N-1:0] masked       = request & priority_mask;
    wire [N-1:0] masked_first = masked & ~(masked - 1'b1);
    wire [N-1:0] plain_first  = request & ~(request - 1'b1);

    assign grant = (masked != {N{1'b0}}) ? masked_first : plain_first;

    // the next search starts above the lane just served
    always @(posedge clk) begin
        if (!rst_n)
            priority_mask <= {N{1'b1}};
        else if (accept & (request != {N{1'b0}}))
            priority_mask <= ~((grant << 1) - 1'b1);
    end

endmodule
