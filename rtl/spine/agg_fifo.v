module agg_fifo #(
    parameter WIDTH       = 8,
    parameter DEPTH       = 3,
    parameter PTR_WIDTH   = 2,
    parameter COUNT_WIDTH = 2
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    // DEPTH entries behind an output register; the writer keeps its own
    // credit count, so there is no full flag
    reg [WIDTH-1:0]       memory [0:DEPTH-1];
    reg [PTR_WIDTH-1:0]   write_ptr;
    reg [PTR_WIDTH-1:0]   read_ptr;
    reg [COUNT_WIDTH-1:0] count;
    reg                   head_valid;
    reg [WIDTH-1:0]       head_data;

    wire pop       = head_valid & out_ready;
    wire head_free = ~head_valid | pop;
    wire stored    = count != {COUNT_WIDTH{1'b0}};
    wire bypass    = head_free & ~stored & in_valid;
    wire write     = in_valid & ~bypass;
    wire read      = head_free & stored;

    localparam integer LAST_INDEX = DEPTH - 1;
    localparam [PTR_WIDTH-1:0] LAST = LAST_INDEX[PTR_WIDTH-1:0];

    wire [PTR_WIDTH-1:0] write_ptr_next = (write_ptr == LAST) ? {PTR_WIDTH{1'b0}} : write_ptr + 1'b1;
    wire [PTR_WIDTH-1:0] read_ptr_next  = (read_ptr == LAST) ? {PTR_WIDTH{1'b0}} : read_ptr + 1'b1;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_ptr  <= {PTR_WIDTH{1'b0}};
            read_ptr   <= {PTR_WIDTH{1'b0}};
            count      <= {COUNT_WIDTH{1'b0}};
            head_valid <= 1'b0;
        end else begin
            if (write)
                write_ptr <= write_ptr_next;
            if (read)
                read_ptr <= read_ptr_next;
            if (write & ~read)
                count <= count + 1'b1;
            else if (read & ~write)
                count <= count - 1'b1;
            if (head_free)
                head_valid <= stored | in_valid;
        end
    end

    always @(posedge clk) begin
        if (write)
            memory[write_ptr] <= in_data;
        if (read)
            head_data <= memory[read_ptr];
        else if (bypass)
            head_data <= in_data;
    end

    assign out_valid = head_valid;
    assign out_data  = head_data;

endmodule
