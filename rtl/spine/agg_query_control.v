module agg_query_control #(
    parameter LANES = 8
) (
    input  wire             clk,
    input  wire             rst_n,

    input  wire             start_req,
    input  wire [57:0]      start_config,
    output reg              start_ack,
    input  wire             snapshot_req,
    output reg              snapshot_ack,
    output reg  [145:0]     snapshot,

    input  wire [LANES-1:0] lane_ready,
    input  wire [LANES-1:0] lane_done,
    input  wire [LANES-1:0] lane_overflow,
    input  wire [LANES-1:0] lane_incomplete,
    input  wire [LANES-1:0] lane_partition_full,
    input  wire [LANES-1:0] lane_level2_overflow,

    input  wire             stream_last_taken,
    input  wire             out_of_block_seen,
    input  wire             write_error,
    input  wire             read_error,
    input  wire             spill_collision,
    input  wire             write_idle,
    input  wire             read_idle,
    input  wire [31:0]      pairs_in,
    input  wire [31:0]      out_of_block,
    input  wire [31:0]      spill_records,
    input  wire [31:0]      results,
    input  wire             last_sent,
    input  wire             row_credit,

    output reg              core_ready,
    output reg              query_start,
    output reg              stream_open,
    output reg  [9:0]       threshold,
    output reg  [3:0]       capacity,
    output reg  [15:0]      group_base,
    output reg  [27:0]      spill_base,
    output reg              incomplete,
    output reg              drain_step
);

    localparam [1:0] IDLE   = 2'd0;
    localparam [1:0] STREAM = 2'd1;
    localparam [1:0] FINISH = 2'd2;
    localparam [1:0] DRAIN  = 2'd3;

    localparam ROW_SPACE = 8;

    // clock-domain crossings
    wire        request;
    wire        snapshot_request;
    wire [57:0] config_value;

    agg_sync #(.WIDTH(2)) u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  ({snapshot_req, start_req}),
        .data_out ({snapshot_request, request})
    );

    agg_sync #(.WIDTH(58), .RESET(0)) u_config_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (start_config),
        .data_out (config_value)
    );

    // lane status, registered where it arrives
    reg [LANES-1:0] ready_q;
    reg [LANES-1:0] done_q;
    reg [LANES-1:0] overflow_q;
    reg [LANES-1:0] incomplete_q;
    reg [LANES-1:0] partition_full_q;
    reg [LANES-1:0] level2_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q          <= {LANES{1'b0}};
            done_q           <= {LANES{1'b0}};
            overflow_q       <= {LANES{1'b0}};
            incomplete_q     <= {LANES{1'b0}};
            partition_full_q <= {LANES{1'b0}};
            level2_q         <= {LANES{1'b0}};
            core_ready       <= 1'b0;
        end else begin
            ready_q          <= lane_ready;
            done_q           <= lane_done;
            overflow_q       <= lane_overflow;
            incomplete_q     <= lane_incomplete;
            partition_full_q <= lane_partition_full;
            level2_q         <= lane_level2_overflow;
            core_ready       <= &ready_q;
        end
    end

    reg             write_failed;
    reg             read_failed;
    reg             partition_full;
    reg             level2_overflow;
    reg [LANES-1:0] overflowed;

    // start request
    reg [1:0] state;
    reg [1:0] refill;
    reg       seen_low;
    reg       discarded;
    reg       done;
    reg [4:0] settle;

    wire refilled = refill == 2'd3;
    wire take     = refilled & request & ~start_ack & seen_low & (state == IDLE) & core_ready;
    wire discard  = refilled & request & ~start_ack & ~seen_low;

    // lane status lags ctl_start by a few cycles, so it is ignored for
    // the first 16 cycles of a query
    wire settled = settle[4];

    reg [7:0] rows_left;
    reg [3:0] row_credits;

    wire step = (state == DRAIN) & (rows_left != 8'd0) & (row_credits != 4'd0);

    wire finished = (state == FINISH) & settled & (&done_q) & write_idle & read_idle;

    always @(posedge clk) begin
        if (!rst_n) begin
            state       <= IDLE;
            refill      <= 2'd0;
            seen_low    <= 1'b0;
            start_ack   <= 1'b0;
            discarded   <= 1'b0;
            done        <= 1'b0;
            settle      <= 5'd0;
            query_start <= 1'b0;
            stream_open <= 1'b0;
            incomplete  <= 1'b0;
            drain_step  <= 1'b0;
            rows_left   <= 8'd0;
            row_credits <= ROW_SPACE;
        end else begin
            if (!refilled)
                refill <= refill + 2'd1;
            if (refilled & ~request)
                seen_low <= 1'b1;
            if (take | discard)
                start_ack <= 1'b1;
            else if (~request)
                start_ack <= 1'b0;
            if (discard)
                discarded <= 1'b1;
            query_start <= take;
            if (take)
                settle <= 5'd0;
            else if (~settled)
                settle <= settle + 5'd1;
            drain_step  <= step;
            row_credits <= row_credits - {3'd0, step} + {3'd0, row_credit};
            if (step)
                rows_left <= rows_left - 8'd1;

            case (state)
                IDLE: begin
                    if (take) begin
                        state       <= STREAM;
                        stream_open <= 1'b1;
                        discarded   <= 1'b0;
                        done        <= 1'b0;
                        incomplete  <= 1'b0;
                    end
                end
                STREAM: begin
                    if (stream_last_taken) begin
                        state       <= FINISH;
                        stream_open <= 1'b0;
                    end
                end
                FINISH: begin
                    if (finished) begin
                        state      <= DRAIN;
                        rows_left  <= 8'd128;
                        incomplete <= (|incomplete_q) | write_failed | read_failed;
                    end
                end
                default: begin
                    if (last_sent) begin
                        state <= IDLE;
                        done  <= 1'b1;
                    end
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            threshold  <= 10'd0;
            group_base <= 16'd0;
            spill_base <= 28'd0;
            capacity   <= 4'd0;
        end else if (take) begin
            threshold  <= config_value[9:0];
            group_base <= config_value[25:10];
            spill_base <= config_value[53:26];
            capacity   <= config_value[57:54];
        end
    end

    // error flags and overflowed lanes, cleared when a query starts
    always @(posedge clk) begin
        if (!rst_n) begin
            write_failed    <= 1'b0;
            read_failed     <= 1'b0;
            partition_full  <= 1'b0;
            level2_overflow <= 1'b0;
            overflowed      <= {LANES{1'b0}};
        end else if (take) begin
            write_failed    <= 1'b0;
            read_failed     <= 1'b0;
            partition_full  <= 1'b0;
            level2_overflow <= 1'b0;
            overflowed      <= {LANES{1'b0}};
        end else begin
            if (write_error | spill_collision)
                write_failed <= 1'b1;
            if (read_error)
                read_failed <= 1'b1;
            if (settled & (|partition_full_q))
                partition_full <= 1'b1;
            if (settled & (|level2_q))
                level2_overflow <= 1'b1;
            if (settled)
                overflowed <= overflowed | overflow_q;
        end
    end

    // snapshot for the register block
    reg [1:0] snapshot_phase;

    wire [7:0] lane_overflow_field;
    wire [4:0] error_field  = {level2_overflow, partition_full, read_failed, write_failed, out_of_block_seen};
    wire [4:0] status_field = {core_ready, discarded, incomplete, done, state != IDLE};

    generate
        if (LANES < 8) begin : g_pad
            assign lane_overflow_field = {{(8-LANES){1'b0}}, overflowed};
        end else begin : g_full
            assign lane_overflow_field = overflowed;
        end
    endgenerate

    // the snapshot is held for two cycles before the acknowledge rises,
    // so its bits settle in the fabric synchronizers no later than it
    always @(posedge clk) begin
        if (!rst_n) begin
            snapshot_phase <= 2'd0;
            snapshot_ack   <= 1'b0;
            snapshot       <= 146'd0;
        end else begin
            case (snapshot_phase)
                2'd0: begin
                    if (snapshot_request) begin
                        snapshot_phase <= 2'd1;
                        snapshot       <= {lane_overflow_field, results, spill_records, out_of_block, pairs_in, error_field, status_field};
                    end
                end
                2'd1: snapshot_phase <= 2'd2;
                2'd2: begin
                    snapshot_phase <= 2'd3;
                    snapshot_ack   <= 1'b1;
                end
                default: begin
                    if (~snapshot_request) begin
                        snapshot_phase <= 2'd0;
                        snapshot_ack   <= 1'b0;
                    end
                end
            endcase
        end
    end

endmodule
