module agg_read_scheduler #(
    parameter LANES = 8
) (
    input  wire                 clk,
    input  wire                 port_rst_n,
    input  wire                 rst_n,
    input  wire                 enable,
    input  wire [27:0]          spill_base,
    input  wire [3:0]           capacity,

    input  wire [LANES-1:0]     lane_replay_req,
    input  wire [4*LANES-1:0]   lane_replay_region,
    input  wire [16*LANES-1:0]  lane_replay_bursts,
    output reg  [LANES-1:0]     replay_ack,

    input  wire [LANES-1:0]     burst_room,
    output reg  [LANES-1:0]     burst_reserve,
    output reg                  release_valid,
    output reg  [2:0]           release_lane,
    output reg  [2:0]           release_count,

    output wire [6:0]           query_id,
    input  wire                 query_pending,
    input  wire                 query_lost,

    output wire                 m_axi_arvalid,
    input  wire                 m_axi_arready,
    output wire [7:0]           m_axi_arid,
    output wire [39:0]          m_axi_araddr,
    input  wire                 m_axi_rvalid,
    output wire                 m_axi_rready,
    input  wire [7:0]           m_axi_rid,
    input  wire [255:0]         m_axi_rdata,
    input  wire [1:0]           m_axi_rresp,
    input  wire                 m_axi_rlast,

    output wire                 beat_valid,
    input  wire                 beat_ready,
    output wire [255:0]         beat_data,
    output wire [2:0]           beat_lane,
    output wire                 beat_error,
    output wire                 beat_end,

    output reg  [LANES-1:0]     error_lane,
    output reg                  read_error,
    output wire                 idle
);

    localparam AR_SPACE = 4;

    localparam [1:0] IDLE    = 2'd0;
    localparam [1:0] WAIT    = 2'd1;
    localparam [1:0] READ    = 2'd2;
    localparam [1:0] RETURN  = 2'd3;

    // lane requests, registered where they arrive
    reg [LANES-1:0]    request;
    reg [4*LANES-1:0]  request_region;
    reg [16*LANES-1:0] request_bursts;

    always @(posedge clk) begin
        if (!rst_n)
            request <= {LANES{1'b0}};
        else
            request <= lane_replay_req;
    end

    always @(posedge clk) begin
        request_region <= lane_replay_region;
        request_bursts <= lane_replay_bursts;
    end

    // a lost region's replay gets only its end marker, ahead of read data
    reg  [LANES-1:0] skip;
    reg  [2:0]       skip_lane;
    wire             skip_valid = |skip;
    wire             skip_taken = skip_valid & beat_ready;

    integer s;
    always @(*) begin
        skip_lane = 3'd0;
        for (s = LANES - 1; s >= 0; s = s - 1) begin
            if (skip[s])
                skip_lane = s[2:0];
        end
    end

    // read data port
    wire         read_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [266:0] read_beat;
    /* verilator lint_on UNUSEDSIGNAL */

    agg_skid_buffer #(.WIDTH(267)) u_read_skid (
        .clk       (clk),
        .rst_n     (port_rst_n),
        .open      (enable),
        .in_valid  (m_axi_rvalid),
        .in_ready  (m_axi_rready),
        .in_data   ({m_axi_rlast, m_axi_rresp, m_axi_rid, m_axi_rdata}),
        .out_valid (read_valid),
        .out_ready (beat_ready & ~skip_valid),
        .out_data  (read_beat)
    );

    wire [2:0] read_lane  = read_beat[262:260];
    wire       read_last  = read_beat[266];
    wire       read_fault = read_beat[265:264] != 2'd0;
    wire       read_taken = read_valid & beat_ready & ~skip_valid;

    // per-lane replay state
    reg [2*LANES-1:0]  state;
    reg [4*LANES-1:0]  region;
    reg [16*LANES-1:0] total;
    reg [16*LANES-1:0] issued;
    reg [16*LANES-1:0] returned;
    reg [LANES-1:0]    final_next;
    reg [LANES-1:0]    seen_low;
    reg [2:0]          check_lane;
    reg [2:0]          ar_credit;

    wire [LANES-1:0] reading;
    wire [LANES-1:0] waiting;
    wire [LANES-1:0] accepting;
    wire [LANES-1:0] pick;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_reading
            assign reading[l] = state[2*l +: 2] == READ;
            assign waiting[l] = state[2*l +: 2] == WAIT;
        end
    endgenerate

    // a burst is issued only with its 16 queue credits free; the crossbar
    // sees a reservation two cycles after the pick, so a lane just picked
    // waits for its updated count
    reg [LANES-1:0] reserve_seen;
    wire [LANES-1:0] room = burst_room & ~burst_reserve & ~reserve_seen;

    agg_round_robin #(.N(LANES)) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (reading & room & {LANES{ar_credit != 3'd0}}),
        .accept  (1'b1),
        .grant   (pick)
    );

    wire issue_any = |pick;

    reg [2:0] pick_lane;
    integer k;
    always @(*) begin
        pick_lane = 3'd0;
        for (k = 0; k < LANES; k = k + 1) begin
            if (pick[k])
                pick_lane = k[2:0];
        end
    end

    // one lane a cycle is checked for outstanding writes to its region,
    // taken in turn from the lanes that wait and the one being accepted
    wire [LANES-1:0] check_pick;

    agg_round_robin #(.N(LANES)) u_check (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (waiting | accepting),
        .accept  (1'b1),
        .grant   (check_pick)
    );

    reg [2:0] check_next;
    integer c;
    always @(*) begin
        check_next = check_lane;
        for (c = 0; c < LANES; c = c + 1) begin
            if (check_pick[c])
                check_next = c[2:0];
        end
    end

    assign query_id = {check_lane, region[4*check_lane +: 4]};

    wire ar_pop = m_axi_arvalid & m_axi_arready;

    assign beat_valid = read_valid | skip_valid;
    assign beat_data  = read_beat[255:0];
    assign beat_lane  = skip_valid ? skip_lane : read_lane;
    assign beat_error = skip_valid | read_fault;
    assign beat_end   = skip_valid | (read_last & final_next[read_lane]);

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            localparam [2:0] LANE = l;
            wire [1:0]  lane_state    = state[2*l +: 2];
            wire        accept        = (lane_state == IDLE) & request[l] & seen_low[l];
            wire        write_clear   = (lane_state == WAIT) & (check_lane == LANE) & ~query_pending;
            wire        skip_start    = write_clear & query_lost;
            wire        skip_done     = skip_taken & (skip_lane == LANE);
            wire        issue         = pick[l];
            wire        last_issue    = issue & (issued[16*l +: 16] + 16'd1 == total[16*l +: 16]);
            wire        burst_back    = read_taken & read_last & (read_lane == LANE);
            wire [15:0] returned_next = returned[16*l +: 16] + 16'd1;

            assign accepting[l] = accept;

            always @(posedge clk) begin
                if (!rst_n) begin
                    state[2*l +: 2] <= IDLE;
                    replay_ack[l]   <= 1'b0;
                    seen_low[l]     <= 1'b0;
                    skip[l]         <= 1'b0;
                end else begin
                    replay_ack[l] <= accept;
                    seen_low[l]   <= (seen_low[l] | ~request[l]) & ~accept;
                    skip[l]       <= (skip[l] | skip_start) & ~skip_done;
                    if (accept)
                        state[2*l +: 2] <= WAIT;
                    else if (skip_start)
                        state[2*l +: 2] <= RETURN;
                    else if (write_clear)
                        state[2*l +: 2] <= READ;
                    else if (last_issue)
                        state[2*l +: 2] <= RETURN;
                    else if ((burst_back & final_next[l]) | skip_done)
                        state[2*l +: 2] <= IDLE;
                end
            end

            always @(posedge clk) begin
                if (accept) begin
                    region[4*l +: 4]    <= request_region[4*l +: 4];
                    total[16*l +: 16]   <= request_bursts[16*l +: 16];
                    issued[16*l +: 16]  <= 16'd0;
                    returned[16*l +: 16] <= 16'd0;
                    final_next[l]       <= request_bursts[16*l +: 16] == 16'd1;
                end else begin
                    if (issue)
                        issued[16*l +: 16] <= issued[16*l +: 16] + 16'd1;
                    if (burst_back) begin
                        returned[16*l +: 16] <= returned_next;
                        final_next[l]        <= returned_next + 16'd1 == total[16*l +: 16];
                    end
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            check_lane <= 3'd0;
            ar_credit  <= AR_SPACE;
        end else begin
            check_lane <= check_next;
            ar_credit  <= ar_credit - {2'd0, issue_any} + {2'd0, ar_pop};
        end
    end

    // addresses and the AR queue
    wire        address_valid;
    wire [7:0]  address_id;
    wire [39:0] address;

    agg_spill_address u_address (
        .clk         (clk),
        .rst_n       (rst_n),
        .spill_base  (spill_base),
        .capacity    (capacity),
        .in_valid    (issue_any),
        .in_lane     (pick_lane),
        .in_region   (region[4*pick_lane +: 4]),
        .in_burst    (issued[16*pick_lane +: 15]),
        .out_valid   (address_valid),
        .out_id      (address_id),
        .out_address (address)
    );

    agg_fifo #(
        .WIDTH       (48),
        .DEPTH       (AR_SPACE - 1),
        .PTR_WIDTH   (2),
        .COUNT_WIDTH (2)
    ) u_ar_queue (
        .clk       (clk),
        .rst_n     (port_rst_n),
        .in_valid  (address_valid),
        .in_data   ({address_id, address}),
        .out_valid (m_axi_arvalid),
        .out_ready (m_axi_arready),
        .out_data  ({m_axi_arid, m_axi_araddr})
    );

    // credits reserved for records that a read beat does not carry
    wire [3:0] record_kept;

    generate
        for (l = 0; l < 4; l = l + 1) begin : g_kept
            assign record_kept[l] = read_beat[64*l+56] & ~read_fault;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            burst_reserve <= {LANES{1'b0}};
            reserve_seen  <= {LANES{1'b0}};
            release_valid <= 1'b0;
        end else begin
            burst_reserve <= pick;
            reserve_seen  <= burst_reserve;
            release_valid <= read_taken & (record_kept != 4'b1111);
        end
    end

    always @(posedge clk) begin
        release_lane  <= read_lane;
        release_count <= 3'd4 - ({2'd0, record_kept[0]} + {2'd0, record_kept[1]} + {2'd0, record_kept[2]} + {2'd0, record_kept[3]});
    end

    // error responses flag the lane that owns the data
    wire read_failed = read_taken & read_fault;

    always @(posedge clk) begin
        if (!rst_n) begin
            error_lane <= {LANES{1'b0}};
            read_error <= 1'b0;
        end else begin
            error_lane <= {{(LANES-1){1'b0}}, read_failed} << read_lane;
            read_error <= read_failed;
        end
    end

    wire [LANES-1:0] lane_idle;

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_idle
            assign lane_idle[l] = state[2*l +: 2] == IDLE;
        end
    endgenerate

    assign idle = (&lane_idle) & (ar_credit == AR_SPACE) & ~read_valid;

endmodule
