module agg_column #(
    parameter BUS_WIDTH   = 291,
    parameter CTRL_LSB    = 220,
    parameter CTRL_WIDTH  = 41,
    parameter FIRST       = 0,
    parameter HAS_BOTTOM  = 1,
    parameter TOP_LANE    = 0,
    parameter BOTTOM_LANE = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,

    input  wire [BUS_WIDTH-1:0] west_bus,
    output wire [BUS_WIDTH-1:0] bus,
    input  wire                 west_drain,
    output reg                  drain,

    input  wire                 east_spill_valid,
    input  wire                 east_spill_last,
    input  wire [2:0]           east_spill_lane,
    input  wire [227:0]         east_spill_data,
    input  wire                 top_spill_valid,
    input  wire                 top_spill_last,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [255:0]         top_spill_data,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire                 bottom_spill_valid,
    input  wire                 bottom_spill_last,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [255:0]         bottom_spill_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg                  spill_valid,
    output reg                  spill_last,
    output reg  [2:0]           spill_lane,
    output reg  [227:0]         spill_data,
    output reg                  spill_collision,

    input  wire                 west_count_valid,
    input  wire [31:0]          west_sum_even,
    input  wire [31:0]          west_sum_odd,
    input  wire                 top_count_valid,
    input  wire [32:0]          top_count_even,
    input  wire [32:0]          top_count_odd,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [32:0]          bottom_count_even,
    input  wire [32:0]          bottom_count_odd,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg                  count_valid,
    output reg  [31:0]          sum_even,
    output reg  [31:0]          sum_odd
);

    // broadcast and drain steps; only masks, markers and start are reset
    localparam HIGH_LSB = CTRL_LSB + CTRL_WIDTH;

    reg [CTRL_LSB-1:0]           bus_low;
    reg [CTRL_WIDTH-1:0]         bus_control;
    reg [BUS_WIDTH-HIGH_LSB-1:0] bus_high;

    always @(posedge clk) begin
        if (!rst_n) begin
            bus_control <= {CTRL_WIDTH{1'b0}};
            drain       <= 1'b0;
        end else begin
            bus_control <= west_bus[CTRL_LSB +: CTRL_WIDTH];
            drain       <= west_drain;
        end
    end

    always @(posedge clk) begin
        bus_low  <= west_bus[CTRL_LSB-1:0];
        bus_high <= west_bus[BUS_WIDTH-1:HIGH_LSB];
    end

    assign bus = {bus_high, bus_control, bus_low};

    // spill chain stage; bits 63:57 of every record are zero and are not carried
    wire bottom_valid = (HAS_BOTTOM != 0) & bottom_spill_valid;

    wire [227:0] top_records;
    wire [227:0] bottom_records;

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_record
            assign top_records[57*i +: 57]    = top_spill_data[64*i +: 57];
            assign bottom_records[57*i +: 57] = bottom_spill_data[64*i +: 57];
        end
    endgenerate

    localparam integer TOP_INDEX    = TOP_LANE;
    localparam integer BOTTOM_INDEX = BOTTOM_LANE;
    localparam [2:0]   TOP_ID       = TOP_INDEX[2:0];
    localparam [2:0]   BOTTOM_ID    = BOTTOM_INDEX[2:0];

    always @(posedge clk) begin
        if (!rst_n) begin
            spill_valid     <= 1'b0;
            spill_last      <= 1'b0;
            spill_lane      <= 3'd0;
            spill_collision <= 1'b0;
        end else begin
            spill_valid     <= east_spill_valid | top_spill_valid | bottom_valid;
            spill_last      <= (east_spill_valid & east_spill_last) | (top_spill_valid & top_spill_last) | (bottom_valid & bottom_spill_last);
            spill_lane      <= ({3{east_spill_valid}} & east_spill_lane) | ({3{top_spill_valid}} & TOP_ID) | ({3{bottom_valid}} & BOTTOM_ID);
            spill_collision <= (east_spill_valid & (top_spill_valid | bottom_valid)) | (top_spill_valid & bottom_valid);
        end
    end

    always @(posedge clk) begin
        spill_data <= ({228{east_spill_valid}} & east_spill_data) | ({228{top_spill_valid}} & top_records) | ({228{bottom_valid}} & bottom_records);
    end

    // lane counts are registered before the add, because the lane outputs
    // arrive late and the three-input add fills the cycle. Every column
    // takes the same extra cycle, so the drain alignment holds.
    reg        lane_valid;
    reg [31:0] top_even;
    reg [31:0] top_odd;
    wire [31:0] bottom_even;
    wire [31:0] bottom_odd;

    always @(posedge clk) begin
        if (!rst_n)
            lane_valid <= 1'b0;
        else
            lane_valid <= top_count_valid;
    end

    always @(posedge clk) begin
        top_even <= top_count_even[31:0] & {32{top_count_even[32]}};
        top_odd  <= top_count_odd[31:0] & {32{top_count_odd[32]}};
    end

    generate
        if (HAS_BOTTOM != 0) begin : g_bottom
            reg [31:0] even;
            reg [31:0] odd;

            always @(posedge clk) begin
                even <= bottom_count_even[31:0] & {32{bottom_count_even[32]}};
                odd  <= bottom_count_odd[31:0] & {32{bottom_count_odd[32]}};
            end

            assign bottom_even = even;
            assign bottom_odd  = odd;
        end else begin : g_empty
            assign bottom_even = 32'd0;
            assign bottom_odd  = 32'd0;
        end
    endgenerate

    // merge stage
    wire        row_valid = (FIRST != 0) ? lane_valid : west_count_valid;
    wire [31:0] west_even = (FIRST != 0) ? 32'd0 : west_sum_even;
    wire [31:0] west_odd  = (FIRST != 0) ? 32'd0 : west_sum_odd;

    always @(posedge clk) begin
        if (!rst_n)
            count_valid <= 1'b0;
        else
            count_valid <= row_valid;
    end

    always @(posedge clk) begin
        sum_even <= west_even + top_even + bottom_even;
        sum_odd  <= west_odd + top_odd + bottom_odd;
    end

endmodule
