module agg_spill_address (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [27:0] spill_base,
    input  wire [3:0]  capacity,

    input  wire        in_valid,
    input  wire [2:0]  in_lane,
    input  wire [3:0]  in_region,
    input  wire [14:0] in_burst,

    output reg         out_valid,
    output reg  [7:0]  out_id,
    output reg  [39:0] out_address
);

    // burst b of region r of lane l: base * 4096 + ((l * 16 + r) * 2**C + b) * 128
    reg        shift_valid;
    reg [7:0]  shift_id;
    reg [21:0] shift_region;
    reg [14:0] shift_burst;

    wire [6:0]  region_index = {in_lane, in_region};
    wire [21:0] region_first = {15'd0, region_index} << capacity;

    always @(posedge clk) begin
        if (!rst_n) begin
            shift_valid <= 1'b0;
            out_valid   <= 1'b0;
        end else begin
            shift_valid <= in_valid;
            out_valid   <= shift_valid;
        end
    end

    always @(posedge clk) begin
        shift_id     <= {1'b0, region_index};
        shift_region <= region_first;
        shift_burst  <= in_burst;
    end

    wire [21:0] burst_index = shift_region + {7'd0, shift_burst};

    always @(posedge clk) begin
        if (!rst_n) begin
            out_id      <= 8'd0;
            out_address <= 40'd0;
        end else begin
            out_id      <= shift_id;
            out_address <= {spill_base, 12'd0} + {11'd0, burst_index, 7'd0};
        end
    end

endmodule
