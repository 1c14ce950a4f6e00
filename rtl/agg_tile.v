module agg_tile #(
    parameter LANES = 7
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         hclk,
    input  wire         hresetn,

    input  wire         scan_en,
    input  wire         test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]   scan_out,

    input  wire         s_axis_tvalid,
    output wire         s_axis_tready,
    input  wire [255:0] s_axis_tdata,
    input  wire [31:0]  s_axis_tkeep,
    input  wire         s_axis_tlast,

    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire [255:0] m_axis_tdata,
    output wire [31:0]  m_axis_tkeep,
    output wire         m_axis_tlast,

    output wire         m_axi_awvalid,
    input  wire         m_axi_awready,
    output wire [7:0]   m_axi_awid,
    output wire [39:0]  m_axi_awaddr,
    output wire [7:0]   m_axi_awlen,
    output wire         m_axi_wvalid,
    input  wire         m_axi_wready,
    output wire [255:0] m_axi_wdata,
    output wire         m_axi_wlast,
    input  wire         m_axi_bvalid,
    output wire         m_axi_bready,
    input  wire [7:0]   m_axi_bid,
    input  wire [1:0]   m_axi_bresp,
    output wire         m_axi_arvalid,
    input  wire         m_axi_arready,
    output wire [7:0]   m_axi_arid,
    output wire [39:0]  m_axi_araddr,
    output wire [7:0]   m_axi_arlen,
    input  wire         m_axi_rvalid,
    output wire         m_axi_rready,
    input  wire [7:0]   m_axi_rid,
    input  wire [255:0] m_axi_rdata,
    input  wire [1:0]   m_axi_rresp,
    input  wire         m_axi_rlast,

    input  wire         ahb_hsel,
    input  wire [31:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    input  wire         ahb_hready,
    output wire [31:0]  ahb_hrdata,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp
);

    localparam COLUMNS = (LANES + 1) / 2;

    // broadcast bus fields
    localparam SLOT_LSB  = 160;
    localparam PART_LSB  = 196;
    localparam MASK_LSB  = 220;
    localparam END_LSB   = MASK_LSB + 4 * LANES;
    localparam START_BIT = END_LSB + LANES;
    localparam CFG_LSB   = START_BIT + 1;
    localparam BUS_WIDTH = CFG_LSB + 30;

    assign scan_out    = 8'd0;
    assign m_axi_awlen = 8'd3;
    assign m_axi_arlen = 8'd3;

    // the ports' valid and ready registers take rst_n itself; everything
    // else, the lanes included, takes this registered copy
    reg core_rst_n;

    always @(posedge clk) begin
        core_rst_n <= rst_n;
    end

    // lane outputs
    wire [LANES-1:0]     lane_credit_return;
    wire [LANES-1:0]     lane_spill_req;
    wire [4*LANES-1:0]   lane_spill_region;
    wire [15*LANES-1:0]  lane_spill_burst;
    wire [LANES-1:0]     lane_spill_valid;
    wire [LANES-1:0]     lane_spill_last;
    wire [256*LANES-1:0] lane_spill_data;
    wire [LANES-1:0]     lane_replay_req;
    wire [4*LANES-1:0]   lane_replay_region;
    wire [16*LANES-1:0]  lane_replay_bursts;
    wire [LANES-1:0]     lane_ready;
    wire [LANES-1:0]     lane_done;
    wire [LANES-1:0]     lane_overflow;
    wire [LANES-1:0]     lane_incomplete;
    wire [LANES-1:0]     lane_partition_full;
    wire [LANES-1:0]     lane_level2_overflow;
    wire [LANES-1:0]     lane_count_valid;
    wire [33*LANES-1:0]  lane_count_even;
    wire [33*LANES-1:0]  lane_count_odd;

    // spine to lanes
    wire [LANES-1:0] spill_grant;
    wire [LANES-1:0] replay_ack;
    wire [LANES-1:0] write_error_lane;
    wire [LANES-1:0] read_error_lane;

    // query control
    wire         start_req;
    wire [57:0]  start_config;
    wire         start_ack;
    wire         snapshot_req;
    wire         snapshot_ack;
    wire [145:0] snapshot;
    wire         core_ready;
    wire         query_start;
    wire         stream_open;
    wire [9:0]   threshold;
    wire [3:0]   capacity;
    wire [15:0]  group_base;
    wire [27:0]  spill_base;
    wire         incomplete;
    wire         drain_step;
    wire         stream_last_taken;
    wire         out_of_block_seen;
    wire         write_error;
    wire         read_error;
    wire         write_idle;
    wire         read_idle;
    wire [31:0]  pairs_in;
    wire [31:0]  out_of_block;
    wire [31:0]  spill_records;
    wire [31:0]  results;
    wire         last_sent;
    wire         row_credit;

    // registers on hclk
    agg_registers u_registers (
        .hclk          (hclk),
        .hresetn       (hresetn),
        .ahb_hsel      (ahb_hsel),
        .ahb_haddr     (ahb_haddr),
        .ahb_htrans    (ahb_htrans),
        .ahb_hwrite    (ahb_hwrite),
        .ahb_hsize     (ahb_hsize),
        .ahb_hwdata    (ahb_hwdata),
        .ahb_hready    (ahb_hready),
        .ahb_hrdata    (ahb_hrdata),
        .ahb_hreadyout (ahb_hreadyout),
        .ahb_hresp     (ahb_hresp),
        .start_req     (start_req),
        .start_config  (start_config),
        .start_ack     (start_ack),
        .snapshot_req  (snapshot_req),
        .snapshot_ack  (snapshot_ack),
        .snapshot      (snapshot)
    );

    // column chains
    wire [BUS_WIDTH*COLUMNS-1:0] column_bus;
    wire [COLUMNS-1:0]           column_drain;
    wire [COLUMNS-1:0]           chain_valid;
    wire [COLUMNS-1:0]           chain_last;
    wire [3*COLUMNS-1:0]         chain_lane;
    wire [228*COLUMNS-1:0]       chain_data;
    wire [COLUMNS-1:0]           chain_collision;
    wire [COLUMNS-1:0]           merge_valid;
    wire [32*COLUMNS-1:0]        merge_even;
    wire [32*COLUMNS-1:0]        merge_odd;
    wire [BUS_WIDTH-1:0]         crossbar_bus;

    agg_query_control #(.LANES(LANES)) u_control (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .start_req            (start_req),
        .start_config         (start_config),
        .start_ack            (start_ack),
        .snapshot_req         (snapshot_req),
        .snapshot_ack         (snapshot_ack),
        .snapshot             (snapshot),
        .lane_ready           (lane_ready),
        .lane_done            (lane_done),
        .lane_overflow        (lane_overflow),
        .lane_incomplete      (lane_incomplete),
        .lane_partition_full  (lane_partition_full),
        .lane_level2_overflow (lane_level2_overflow),
        .stream_last_taken    (stream_last_taken),
        .out_of_block_seen    (out_of_block_seen),
        .write_error          (write_error),
        .read_error           (read_error),
        .spill_collision      (|chain_collision),
        .write_idle           (write_idle),
        .read_idle            (read_idle),
        .pairs_in             (pairs_in),
        .out_of_block         (out_of_block),
        .spill_records        (spill_records),
        .results              (results),
        .last_sent            (last_sent),
        .row_credit           (row_credit),
        .core_ready           (core_ready),
        .query_start          (query_start),
        .stream_open          (stream_open),
        .threshold            (threshold),
        .capacity             (capacity),
        .group_base           (group_base),
        .spill_base           (spill_base),
        .incomplete           (incomplete),
        .drain_step           (drain_step)
    );

    // ingress, filter, hashers and crossbar
    wire [LANES-1:0] burst_room;
    wire [LANES-1:0] burst_reserve;
    wire             release_valid;
    wire [2:0]       release_lane;
    wire [2:0]       release_count;
    wire             advance;
    wire         replay_valid;
    wire         replay_ready;
    wire [255:0] replay_data;
    wire [2:0]   replay_lane;
    wire         replay_error;
    wire         replay_end;

    wire             filtered_valid;
    wire [159:0]     filtered_pair;
    wire [3:0]       filtered_mask;
    wire             filtered_replay;
    wire [2:0]       filtered_lane;
    wire [LANES-1:0] filtered_end;

    agg_ingress #(.LANES(LANES)) u_ingress (
        .clk               (clk),
        .port_rst_n        (rst_n),
        .rst_n             (core_rst_n),
        .s_axis_tvalid     (s_axis_tvalid),
        .s_axis_tready     (s_axis_tready),
        .s_axis_tdata      (s_axis_tdata),
        .s_axis_tkeep      (s_axis_tkeep),
        .s_axis_tlast      (s_axis_tlast),
        .query_start       (query_start),
        .stream_open       (stream_open),
        .group_base        (group_base),
        .stream_last_taken (stream_last_taken),
        .replay_valid      (replay_valid),
        .replay_ready      (replay_ready),
        .replay_data       (replay_data),
        .replay_lane       (replay_lane),
        .replay_error      (replay_error),
        .replay_end        (replay_end),
        .advance           (advance),
        .beat_valid        (filtered_valid),
        .beat_pair         (filtered_pair),
        .beat_mask         (filtered_mask),
        .beat_replay       (filtered_replay),
        .beat_lane         (filtered_lane),
        .beat_end          (filtered_end),
        .pairs_in          (pairs_in),
        .out_of_block      (out_of_block),
        .out_of_block_seen (out_of_block_seen)
    );

    wire             hashed_valid;
    wire [159:0]     hashed_pair;
    wire [3:0]       hashed_mask;
    wire [35:0]      hashed_slot;
    wire [23:0]      hashed_part;
    wire [63:0]      hashed_lane_hash;
    wire             hashed_replay;
    wire [2:0]       hashed_lane;
    wire [LANES-1:0] hashed_end;

    agg_hash_stage #(.LANES(LANES)) u_hash (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .advance       (advance),
        .group_base    (group_base),
        .in_valid      (filtered_valid),
        .in_pair       (filtered_pair),
        .in_mask       (filtered_mask),
        .in_replay     (filtered_replay),
        .in_lane       (filtered_lane),
        .in_end        (filtered_end),
        .out_valid     (hashed_valid),
        .out_pair      (hashed_pair),
        .out_mask      (hashed_mask),
        .out_slot      (hashed_slot),
        .out_part      (hashed_part),
        .out_lane_hash (hashed_lane_hash),
        .out_replay    (hashed_replay),
        .out_lane      (hashed_lane),
        .out_end       (hashed_end)
    );

    agg_crossbar #(
        .LANES     (LANES),
        .BUS_WIDTH (BUS_WIDTH)
    ) u_crossbar (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .advance       (advance),
        .in_valid      (hashed_valid),
        .in_pair       (hashed_pair),
        .in_mask       (hashed_mask),
        .in_slot       (hashed_slot),
        .in_part       (hashed_part),
        .in_lane_hash  (hashed_lane_hash),
        .in_replay     (hashed_replay),
        .in_lane       (hashed_lane),
        .in_end        (hashed_end),
        .query_start   (query_start),
        .threshold     (threshold),
        .capacity      (capacity),
        .group_base    (group_base),
        .credit_return (lane_credit_return),
        .burst_reserve (burst_reserve),
        .release_valid (release_valid),
        .release_lane  (release_lane),
        .release_count (release_count),
        .burst_room    (burst_room),
        .bus           (crossbar_bus)
    );

    // memory port
    wire [6:0] tracker_query;
    wire       tracker_pending;
    wire       tracker_lost;

    agg_write_scheduler #(
        .LANES   (LANES),
        .COLUMNS (COLUMNS)
    ) u_write (
        .clk               (clk),
        .port_rst_n        (rst_n),
        .rst_n             (core_rst_n),
        .enable            (core_ready),
        .query_start       (query_start),
        .spill_base        (spill_base),
        .capacity          (capacity),
        .lane_spill_req    (lane_spill_req),
        .lane_spill_region (lane_spill_region),
        .lane_spill_burst  (lane_spill_burst),
        .spill_grant       (spill_grant),
        .chain_valid       (chain_valid[0]),
        .chain_last        (chain_last[0]),
        .chain_lane        (chain_lane[2:0]),
        .chain_data        (chain_data[227:0]),
        .m_axi_awvalid     (m_axi_awvalid),
        .m_axi_awready     (m_axi_awready),
        .m_axi_awid        (m_axi_awid),
        .m_axi_awaddr      (m_axi_awaddr),
        .m_axi_wvalid      (m_axi_wvalid),
        .m_axi_wready      (m_axi_wready),
        .m_axi_wdata       (m_axi_wdata),
        .m_axi_wlast       (m_axi_wlast),
        .m_axi_bvalid      (m_axi_bvalid),
        .m_axi_bready      (m_axi_bready),
        .m_axi_bid         (m_axi_bid),
        .m_axi_bresp       (m_axi_bresp),
        .query_id          (tracker_query),
        .query_pending     (tracker_pending),
        .query_lost        (tracker_lost),
        .error_lane        (write_error_lane),
        .write_error       (write_error),
        .spill_records     (spill_records),
        .idle              (write_idle)
    );

    agg_read_scheduler #(.LANES(LANES)) u_read (
        .clk                (clk),
        .port_rst_n         (rst_n),
        .rst_n              (core_rst_n),
        .enable             (core_ready),
        .spill_base         (spill_base),
        .capacity           (capacity),
        .lane_replay_req    (lane_replay_req),
        .lane_replay_region (lane_replay_region),
        .lane_replay_bursts (lane_replay_bursts),
        .replay_ack         (replay_ack),
        .burst_room         (burst_room),
        .burst_reserve      (burst_reserve),
        .release_valid      (release_valid),
        .release_lane       (release_lane),
        .release_count      (release_count),
        .query_id           (tracker_query),
        .query_pending      (tracker_pending),
        .query_lost         (tracker_lost),
        .m_axi_arvalid      (m_axi_arvalid),
        .m_axi_arready      (m_axi_arready),
        .m_axi_arid         (m_axi_arid),
        .m_axi_araddr       (m_axi_araddr),
        .m_axi_rvalid       (m_axi_rvalid),
        .m_axi_rready       (m_axi_rready),
        .m_axi_rid          (m_axi_rid),
        .m_axi_rdata        (m_axi_rdata),
        .m_axi_rresp        (m_axi_rresp),
        .m_axi_rlast        (m_axi_rlast),
        .beat_valid         (replay_valid),
        .beat_ready         (replay_ready),
        .beat_data          (replay_data),
        .beat_lane          (replay_lane),
        .beat_error         (replay_error),
        .beat_end           (replay_end),
        .error_lane         (read_error_lane),
        .read_error         (read_error),
        .idle               (read_idle)
    );

    // result packer at the end of the merge chain
    agg_packer u_packer (
        .clk           (clk),
        .port_rst_n    (rst_n),
        .rst_n         (core_rst_n),
        .query_start   (query_start),
        .group_base    (group_base),
        .incomplete    (incomplete),
        .row_valid     (merge_valid[COLUMNS-1]),
        .row_even      (merge_even[32*(COLUMNS-1) +: 32]),
        .row_odd       (merge_odd[32*(COLUMNS-1) +: 32]),
        .row_credit    (row_credit),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tready (m_axis_tready),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tkeep  (m_axis_tkeep),
        .m_axis_tlast  (m_axis_tlast),
        .results       (results),
        .last_sent     (last_sent)
    );

    // columns; the bottom slot of the last column is empty for an odd count
    genvar c;
    generate
        for (c = 0; c < COLUMNS; c = c + 1) begin : g_column
            localparam TOP        = c;
            localparam HAS_BOTTOM = (c + COLUMNS < LANES) ? 1 : 0;
            localparam BOTTOM     = (c + COLUMNS < LANES) ? c + COLUMNS : c;

            wire [BUS_WIDTH-1:0] west_bus     = (c == 0) ? crossbar_bus : column_bus[BUS_WIDTH*(c-1+(c==0)) +: BUS_WIDTH];
            wire                 west_drain   = (c == 0) ? drain_step : column_drain[c-1+(c==0)];
            wire                 west_valid   = (c == 0) ? 1'b0 : merge_valid[c-1+(c==0)];
            wire [31:0]          west_even    = (c == 0) ? 32'd0 : merge_even[32*(c-1+(c==0)) +: 32];
            wire [31:0]          west_odd     = (c == 0) ? 32'd0 : merge_odd[32*(c-1+(c==0)) +: 32];
            wire                 east_valid   = (c == COLUMNS - 1) ? 1'b0 : chain_valid[c+(c<COLUMNS-1)];
            wire                 east_last    = (c == COLUMNS - 1) ? 1'b0 : chain_last[c+(c<COLUMNS-1)];
            wire [2:0]           east_lane    = (c == COLUMNS - 1) ? 3'd0 : chain_lane[3*(c+(c<COLUMNS-1)) +: 3];
            wire [227:0]         east_data    = (c == COLUMNS - 1) ? 228'd0 : chain_data[228*(c+(c<COLUMNS-1)) +: 228];

            agg_column #(
                .BUS_WIDTH   (BUS_WIDTH),
                .CTRL_LSB    (MASK_LSB),
                .CTRL_WIDTH  (5 * LANES + 1),
                .FIRST       (c == 0 ? 1 : 0),
                .HAS_BOTTOM  (HAS_BOTTOM),
                .TOP_LANE    (TOP),
                .BOTTOM_LANE (BOTTOM)
            ) u_column (
                .clk                (clk),
                .rst_n              (core_rst_n),
                .west_bus           (west_bus),
                .bus                (column_bus[BUS_WIDTH*c +: BUS_WIDTH]),
                .west_drain         (west_drain),
                .drain              (column_drain[c]),
                .east_spill_valid   (east_valid),
                .east_spill_last    (east_last),
                .east_spill_lane    (east_lane),
                .east_spill_data    (east_data),
                .top_spill_valid    (lane_spill_valid[TOP]),
                .top_spill_last     (lane_spill_last[TOP]),
                .top_spill_data     (lane_spill_data[256*TOP +: 256]),
                .bottom_spill_valid (lane_spill_valid[BOTTOM]),
                .bottom_spill_last  (lane_spill_last[BOTTOM]),
                .bottom_spill_data  (lane_spill_data[256*BOTTOM +: 256]),
                .spill_valid        (chain_valid[c]),
                .spill_last         (chain_last[c]),
                .spill_lane         (chain_lane[3*c +: 3]),
                .spill_data         (chain_data[228*c +: 228]),
                .spill_collision    (chain_collision[c]),
                .west_count_valid   (west_valid),
                .west_sum_even      (west_even),
                .west_sum_odd       (west_odd),
                .top_count_valid    (lane_count_valid[TOP]),
                .top_count_even     (lane_count_even[33*TOP +: 33]),
                .top_count_odd      (lane_count_odd[33*TOP +: 33]),
                .bottom_count_even  (lane_count_even[33*BOTTOM +: 33]),
                .bottom_count_odd   (lane_count_odd[33*BOTTOM +: 33]),
                .count_valid        (merge_valid[c]),
                .sum_even           (merge_even[32*c +: 32]),
                .sum_odd            (merge_odd[32*c +: 32])
            );
        end
    endgenerate

    // lanes
    /* verilator lint_off UNUSEDSIGNAL */
    wire [8*(LANES+1)-1:0] scan_chain;
    /* verilator lint_on UNUSEDSIGNAL */

    // Chain 7 of the ports holds the hclk flops alone, so no chain mixes
    // clocks. Each lane's chain 7 goes into clk chain (lane mod 7), right
    // behind that lane's own segment of the chain, which keeps the clk
    // chains within one lane chain of each other.
    localparam CLK_CHAINS = 7;

    assign scan_chain[6:0] = scan_in[6:0];
    assign scan_chain[7]   = 1'b0;

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            localparam COLUMN = (l < COLUMNS) ? l : l - COLUMNS;

            localparam SCAN_HOST = l % CLK_CHAINS;

            wire [BUS_WIDTH-1:0] bus = column_bus[BUS_WIDTH*COLUMN +: BUS_WIDTH];
            wire [15:0]          lane_group = bus[CFG_LSB+14 +: 16];
            wire [7:0]           lane_scan_out;

            genvar chain;
            for (chain = 0; chain < CLK_CHAINS; chain = chain + 1) begin : g_scan
                assign scan_chain[8*(l+1)+chain] = (chain == SCAN_HOST) ? lane_scan_out[7] : lane_scan_out[chain];
            end
            assign scan_chain[8*(l+1)+7] = 1'b0;

            agg_lane u_lane (
                .clk                  (clk),
                .rst_n                (core_rst_n),
                .scan_en              (scan_en),
                .test_mode            (test_mode),
                .scan_in              ({lane_scan_out[SCAN_HOST], scan_chain[8*l +: 7]}),
                .scan_out             (lane_scan_out),
                .pair_mask            (bus[MASK_LSB+4*l +: 4]),
                .pair_data            ({lane_group, bus[120 +: 40], lane_group, bus[80 +: 40], lane_group, bus[40 +: 40], lane_group, bus[0 +: 40]}),
                .pair_slot            (bus[SLOT_LSB +: 36]),
                .pair_part            (bus[PART_LSB +: 24]),
                .pair_end             (bus[END_LSB+l]),
                .credit_return        (lane_credit_return[l]),
                .ctl_start            (bus[START_BIT]),
                .ctl_threshold        (bus[CFG_LSB +: 10]),
                .ctl_capacity         (bus[CFG_LSB+10 +: 4]),
                .ctl_spill_grant      (spill_grant[l]),
                .ctl_replay_ack       (replay_ack[l]),
                .ctl_error            (write_error_lane[l] | read_error_lane[l]),
                .ctl_drain            (column_drain[COLUMN]),
                .spill_req            (lane_spill_req[l]),
                .spill_region         (lane_spill_region[4*l +: 4]),
                .spill_burst          (lane_spill_burst[15*l +: 15]),
                .spill_valid          (lane_spill_valid[l]),
                .spill_last           (lane_spill_last[l]),
                .spill_data           (lane_spill_data[256*l +: 256]),
                .stat_replay_req      (lane_replay_req[l]),
                .stat_replay_region   (lane_replay_region[4*l +: 4]),
                .stat_replay_bursts   (lane_replay_bursts[16*l +: 16]),
                .stat_ready           (lane_ready[l]),
                .stat_done            (lane_done[l]),
                .stat_overflow        (lane_overflow[l]),
                .stat_incomplete      (lane_incomplete[l]),
                .stat_partition_full  (lane_partition_full[l]),
                .stat_level2_overflow (lane_level2_overflow[l]),
                .count_valid          (lane_count_valid[l]),
                .count_even           (lane_count_even[33*l +: 33]),
                .count_odd            (lane_count_odd[33*l +: 33])
            );
        end
    endgenerate

endmodule
