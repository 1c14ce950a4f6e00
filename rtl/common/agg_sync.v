module agg_sync #(
    parameter WIDTH = 1,
    parameter RESET = 1
) (
    input  wire             clk,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire             rst_n,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    reg [WIDTH-1:0] stage1;
    reg [WIDTH-1:0] stage2;

    generate
        if (RESET != 0) begin : g_reset
            always @(posedge clk) begin
                if (!rst_n) begin
                    stage1 <= {WIDTH{1'b0}};
                    stage2 <= {WIDTH{1'b0}};
                end else begin
                    stage1 <= data_in;
                    stage2 <= stage1;
                end
            end
        end else begin : g_plain
            // data held stable by a handshake needs no reset
            always @(posedge clk) begin
                stage1 <= data_in;
                stage2 <= stage1;
            end
        end
    endgenerate

    assign data_out = stage2;

endmodule
