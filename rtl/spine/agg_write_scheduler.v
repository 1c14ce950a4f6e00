module agg_write_scheduler #(
    parameter LANES   = 8,
    parameter COLUMNS = 4
) (
    input  wire              clk,
    input  wire              port_rst_n,
    input  wire              rst_n,
    input  wire              enable,
    input  wire              query_start,
    input  wire [27:0]       spill_base,
    input  wire [3:0]        capacity,

    input  wire [LANES-1:0]    lane_spill_req,
    input  wire [4*LANES-1:0]  lane_spill_region,
    input  wire [15*LANES-1:0] lane_spill_burst,
    output reg  [LANES-1:0]    spill_grant,

    input  wire              chain_valid,
    input  wire              chain_last,
    input  wire [2:0]        chain_lane,
    input  wire [227:0]      chain_data,

    output wire              m_axi_awvalid,
    input  wire              m_axi_awready,
    output wire [7:0]        m_axi_awid,
    output wire [39:0]       m_axi_awaddr,
    output wire              m_axi_wvalid,
    input  wire              m_axi_wready,
    output wire [255:0]      m_axi_wdata,
    output wire              m_axi_wlast,
    input  wire              m_axi_bvalid,
    output reg               m_axi_bready,
    input  wire [7:0]        m_axi_bid,
    input  wire [1:0]        m_axi_bresp,

    input  wire [6:0]        query_id,
    output wire              query_pending,
    output wire              query_lost,

    output reg  [LANES-1:0]  error_lane,
    output reg               write_error,
    output reg  [31:0]       spill_records,
    output wire              idle
);

    localparam integer W_TOTAL = COLUMNS + 8;
    localparam [3:0]   W_SPACE = W_TOTAL[3:0];
    localparam integer COLUMN_TOTAL = COLUMNS;
    localparam [2:0]   COLUMN_COUNT = COLUMN_TOTAL[2:0];
    localparam AW_SPACE = 4;

    // lane requests, registered where they arrive
    reg [LANES-1:0]    request;
    reg [4*LANES-1:0]  region;
    reg [15*LANES-1:0] burst;

    always @(posedge clk) begin
        if (!rst_n)
            request <= {LANES{1'b0}};
        else
            request <= lane_spill_req;
    end

    always @(posedge clk) begin
        region <= lane_spill_region;
        burst  <= lane_spill_burst;
    end

    // grant rules
    reg [LANES-1:0] busy;
    reg [LANES-1:0] seen_low;
    reg [2:0]       space_wait;
    reg [3:0]       w_credit;
    reg [2:0]       aw_credit;

    wire tracker_full;
    wire tracker_empty;

    // a later burst must reach the chain end after every beat of the
    // burst before it; beats travel one column a cycle, so a lane in
    // column c may be granted once space_wait has fallen to c. This relies
    // on every lane sending its first beat a fixed number of cycles after
    // the grant; a clash sets WRITE_ERROR through spill_collision
    wire [LANES-1:0] spaced;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_spacing
            localparam integer COLUMN_INDEX = (l < COLUMNS) ? l : l - COLUMNS;
            localparam [2:0]   COLUMN       = COLUMN_INDEX[2:0];
            assign spaced[l] = COLUMN >= space_wait;
        end
    endgenerate

    wire room = enable & (w_credit >= 4'd4) & (aw_credit != 3'd0) & ~tracker_full;

    // the turn goes to the next ready lane whatever its column, and that
    // lane waits for its spacing, so the west columns are never passed over
    wire [LANES-1:0] ready = request & ~busy & seen_low & {LANES{room}};
    wire [LANES-1:0] turn;
    wire [LANES-1:0] pick = turn & spaced;
    wire             grant_any = |pick;

    agg_round_robin #(.N(LANES)) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (ready),
        .accept  (grant_any),
        .grant   (turn)
    );

    reg [2:0] pick_lane;
    integer k;
    always @(*) begin
        pick_lane = 3'd0;
        for (k = 0; k < LANES; k = k + 1) begin
            if (pick[k])
                pick_lane = k[2:0];
        end
    end

    wire [2:0]  pick_column = (pick_lane < COLUMN_COUNT) ? pick_lane : pick_lane - COLUMN_COUNT;
    wire [3:0]  pick_region = region[4*pick_lane +: 4];
    wire [14:0] pick_burst  = burst[15*pick_lane +: 15];

    wire chain_end  = chain_valid & chain_last;
    wire [LANES-1:0] chain_done = {{(LANES-1){1'b0}}, chain_end} << chain_lane;

    wire w_pop  = m_axi_wvalid & m_axi_wready;
    wire aw_pop = m_axi_awvalid & m_axi_awready;

    always @(posedge clk) begin
        if (!rst_n) begin
            spill_grant <= {LANES{1'b0}};
            busy        <= {LANES{1'b0}};
            seen_low    <= {LANES{1'b0}};
            space_wait  <= 3'd0;
            w_credit    <= W_SPACE;
            aw_credit   <= AW_SPACE;
        end else begin
            spill_grant <= pick;
            busy        <= (busy & ~chain_done) | pick;
            seen_low    <= (seen_low | ~request) & ~pick;
            if (grant_any)
                space_wait <= pick_column + 3'd3;
            else if (space_wait != 3'd0)
                space_wait <= space_wait - 3'd1;
            w_credit  <= w_credit - (grant_any ? 4'd4 : 4'd0) + {3'd0, w_pop};
            aw_credit <= aw_credit - {2'd0, grant_any} + {2'd0, aw_pop};
        end
    end

    // addresses and the AW queue
    wire        address_valid;
    wire [7:0]  address_id;
    wire [39:0] address;

    agg_spill_address u_address (
        .clk         (clk),
        .rst_n       (rst_n),
        .spill_base  (spill_base),
        .capacity    (capacity),
        .in_valid    (grant_any),
        .in_lane     (pick_lane),
        .in_region   (pick_region),
        .in_burst    (pick_burst),
        .out_valid   (address_valid),
        .out_id      (address_id),
        .out_address (address)
    );

    agg_fifo #(
        .WIDTH       (48),
        .DEPTH       (AW_SPACE - 1),
        .PTR_WIDTH   (2),
        .COUNT_WIDTH (2)
    ) u_aw_queue (
        .clk       (clk),
        .rst_n     (port_rst_n),
        .in_valid  (address_valid),
        .in_data   ({address_id, address}),
        .out_valid (m_axi_awvalid),
        .out_ready (m_axi_awready),
        .out_data  ({m_axi_awid, m_axi_awaddr})
    );

    // W queue; every granted beat has a place reserved in it. The credit of
    // a grant's first beat is back 6 + column cycles after the grant is
    // picked, so COLUMNS + 8 credits keep one beat a cycle going from every
    // column. Records are stored without their zero bits 63:57.
    wire [227:0] queue_data;

    agg_fifo #(
        .WIDTH       (229),
        .DEPTH       (W_SPACE - 1),
        .PTR_WIDTH   (4),
        .COUNT_WIDTH (4)
    ) u_w_queue (
        .clk       (clk),
        .rst_n     (port_rst_n),
        .in_valid  (chain_valid),
        .in_data   ({chain_last, chain_data}),
        .out_valid (m_axi_wvalid),
        .out_ready (m_axi_wready),
        .out_data  ({m_axi_wlast, queue_data})
    );

    genvar i;
    generate
        for (i = 0; i < 4; i = i + 1) begin : g_record
            assign m_axi_wdata[64*i +: 64] = {7'd0, queue_data[57*i +: 57]};
        end
    endgenerate

    // outstanding writes
    reg       response_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    reg [7:0] response_id;
    /* verilator lint_on UNUSEDSIGNAL */
    reg [1:0] response_code;

    agg_write_tracker #(.ENTRIES(16)) u_tracker (
        .clk           (clk),
        .rst_n         (rst_n),
        .insert        (grant_any),
        .insert_id     ({pick_lane, pick_region}),
        .remove        (response_valid),
        .remove_id     (response_id[6:0]),
        .query_id      (query_id),
        .query_pending (query_pending),
        .full          (tracker_full),
        .empty         (tracker_empty)
    );

    // write responses
    always @(posedge clk) begin
        if (!port_rst_n) begin
            m_axi_bready   <= 1'b0;
            response_valid <= 1'b0;
        end else begin
            m_axi_bready   <= enable;
            response_valid <= m_axi_bvalid & m_axi_bready;
        end
    end

    always @(posedge clk) begin
        response_id   <= m_axi_bid;
        response_code <= m_axi_bresp;
    end

    wire response_error = response_valid & (response_code != 2'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            error_lane  <= {LANES{1'b0}};
            write_error <= 1'b0;
        end else begin
            error_lane  <= {{(LANES-1){1'b0}}, response_error} << response_id[6:4];
            write_error <= response_error;
        end
    end

    // lost regions. The memory content of a failed burst is unknown, so the
    // replay of its region must read nothing. Burst 0 opens the next use of
    // a region (a level-2 region of the next level-1 partition), which
    // clears the mark; every write of the marked use was answered before
    // its replay was taken.
    reg [16*LANES-1:0] lost;

    wire [16*LANES-1:0] lost_set   = {{(16*LANES-1){1'b0}}, response_error} << response_id[6:0];
    wire [16*LANES-1:0] lost_clear = {{(16*LANES-1){1'b0}}, grant_any & (pick_burst == 15'd0)} << {pick_lane, pick_region};

    always @(posedge clk) begin
        if (!rst_n | query_start)
            lost <= {16*LANES{1'b0}};
        else
            lost <= (lost & ~lost_clear) | lost_set;
    end

    wire [127:0] lost_all;

    generate
        if (LANES < 8) begin : g_pad
            assign lost_all = {{(128-16*LANES){1'b0}}, lost};
        end else begin : g_full
            assign lost_all = lost;
        end
    endgenerate

    assign query_lost = lost_all[query_id];

    // valid records sent
    reg       records_valid;
    reg [2:0] records;

    always @(posedge clk) begin
        if (!rst_n) begin
            records_valid <= 1'b0;
            records       <= 3'd0;
        end else begin
            records_valid <= w_pop;
            records       <= {2'd0, m_axi_wdata[56]} + {2'd0, m_axi_wdata[120]} + {2'd0, m_axi_wdata[184]} + {2'd0, m_axi_wdata[248]};
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            spill_records <= 32'd0;
        else if (query_start)
            spill_records <= 32'd0;
        else if (records_valid)
            spill_records <= spill_records + {29'd0, records};
    end

    assign idle = tracker_empty & ~(|busy) & (w_credit == W_SPACE) & (aw_credit == AW_SPACE) & ~response_valid;

endmodule
