// Holding stage of one lane, beside the lane in its column. It keeps up to
// HOLD replay beats that the crossbar sent while the lane lacked credit or
// already held a beat, and gives them to the lane in order. The crossbar
// decides every push and release and sends them on the bus with the beat,
// so this stage has no credit logic of its own.
module agg_lane_hold #(
    parameter BUS_WIDTH   = 307,
    parameter SLOT_LSB    = 160,
    parameter PART_LSB    = 196,
    parameter MASK_LSB    = 220,
    parameter END_LSB     = 252,
    parameter HOLD_LSB    = 260,
    parameter RELEASE_LSB = 268,
    parameter LANE        = 0,
    parameter HOLD        = 4
) (
    input  wire                 clk,
    input  wire                 rst_n,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [BUS_WIDTH-1:0] bus,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]           lane_mask,
    output wire                 lane_end,
    output wire [159:0]         lane_pair,
    output wire [35:0]          lane_slot,
    output wire [23:0]          lane_part
);

    localparam WIDTH = 225;

    wire [3:0] bus_mask  = bus[MASK_LSB + 4*LANE +: 4];
    wire       bus_end   = bus[END_LSB + LANE];
    wire       push      = bus[HOLD_LSB + LANE];
    wire       pop       = bus[RELEASE_LSB + LANE];

    wire [WIDTH-1:0] bus_entry = {bus_end, bus_mask, bus[PART_LSB +: 24], bus[SLOT_LSB +: 36], bus[0 +: 160]};

    // one-hot write and read pointers; the data are not reset
    reg [HOLD-1:0]  write_at;
    reg [HOLD-1:0]  read_at;
    reg [WIDTH-1:0] entry [0:HOLD-1];

    always @(posedge clk) begin
        if (!rst_n) begin
            write_at <= {{(HOLD-1){1'b0}}, 1'b1};
            read_at  <= {{(HOLD-1){1'b0}}, 1'b1};
        end else begin
            if (push)
                write_at <= {write_at[HOLD-2:0], write_at[HOLD-1]};
            if (pop)
                read_at <= {read_at[HOLD-2:0], read_at[HOLD-1]};
        end
    end

    integer e;
    always @(posedge clk) begin
        for (e = 0; e < HOLD; e = e + 1) begin
            if (push && write_at[e])
                entry[e] <= bus_entry;
        end
    end

    reg [WIDTH-1:0] head;
    always @(*) begin
        head = {WIDTH{1'b0}};
        for (e = 0; e < HOLD; e = e + 1)
            head = head | ({WIDTH{read_at[e]}} & entry[e]);
    end

    // the lane takes the released head, or the bus beat when it is not held
    wire [WIDTH-1:0] chosen = pop ? head : {bus_entry[WIDTH-1:WIDTH-5] & {5{~push}}, bus_entry[WIDTH-6:0]};

    assign lane_end  = chosen[224];
    assign lane_mask = chosen[223:220];
    assign lane_part = chosen[196 +: 24];
    assign lane_slot = chosen[160 +: 36];
    assign lane_pair = chosen[0 +: 160];

endmodule
