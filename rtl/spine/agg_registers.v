module agg_registers (
    input  wire         hclk,
    input  wire         hresetn,

    // the address bits above 7:2, HSIZE and HTRANS[0] are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         ahb_hsel,
    input  wire [31:0]  ahb_haddr,
    input  wire [1:0]   ahb_htrans,
    input  wire         ahb_hwrite,
    input  wire [2:0]   ahb_hsize,
    input  wire [31:0]  ahb_hwdata,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire         ahb_hready,
    output reg  [31:0]  ahb_hrdata,
    output wire         ahb_hreadyout,
    output wire         ahb_hresp,

    output reg          start_req,
    output reg  [57:0]  start_config,
    input  wire         start_ack,
    output reg          snapshot_req,
    input  wire         snapshot_ack,
    input  wire [145:0] snapshot
);

    localparam [5:0] CONTROL            = 6'h00;
    localparam [5:0] STATUS             = 6'h01;
    localparam [5:0] THRESHOLD          = 6'h02;
    localparam [5:0] GROUP_BASE         = 6'h03;
    localparam [5:0] SPILL_BASE         = 6'h04;
    localparam [5:0] PARTITION_CAPACITY = 6'h05;
    localparam [5:0] ERROR              = 6'h06;
    localparam [5:0] PAIRS_IN           = 6'h07;
    localparam [5:0] OUT_OF_BLOCK       = 6'h08;
    localparam [5:0] SPILL_RECORDS      = 6'h09;
    localparam [5:0] RESULTS            = 6'h0a;
    localparam [5:0] LANE_OVERFLOW      = 6'h0b;

    assign ahb_hreadyout = 1'b1;
    assign ahb_hresp     = 1'b0;

    // clock-domain crossings
    wire         start_acked;
    wire         snapshot_acked;
    wire [145:0] snapshot_value;

    agg_sync #(.WIDTH(2)) u_ack_sync (
        .clk      (hclk),
        .rst_n    (hresetn),
        .data_in  ({snapshot_ack, start_ack}),
        .data_out ({snapshot_acked, start_acked})
    );

    agg_sync #(.WIDTH(146), .RESET(0)) u_snapshot_sync (
        .clk      (hclk),
        .rst_n    (hresetn),
        .data_in  (snapshot),
        .data_out (snapshot_value)
    );

    // address and data phases
    wire       selected = ahb_hsel & ahb_htrans[1] & ahb_hready;
    reg        write_phase;
    reg  [5:0] write_address;

    always @(posedge hclk) begin
        if (!hresetn) begin
            write_phase   <= 1'b0;
            write_address <= 6'd0;
        end else begin
            write_phase   <= selected & ahb_hwrite;
            write_address <= ahb_haddr[7:2];
        end
    end

    wire write_control    = write_phase & (write_address == CONTROL);
    wire write_threshold  = write_phase & (write_address == THRESHOLD);
    wire write_group_base = write_phase & (write_address == GROUP_BASE);
    wire write_spill_base = write_phase & (write_address == SPILL_BASE);
    wire write_capacity   = write_phase & (write_address == PARTITION_CAPACITY);

    // configuration
    reg [9:0]  threshold;
    reg [15:0] group_base;
    reg [27:0] spill_base;
    reg [3:0]  capacity;

    wire [9:0]  threshold_next  = write_threshold ? ahb_hwdata[9:0] : threshold;
    wire [15:0] group_base_next = write_group_base ? ahb_hwdata[15:0] : group_base;
    wire [27:0] spill_base_next = write_spill_base ? ahb_hwdata[27:0] : spill_base;
    wire [3:0]  capacity_next   = write_capacity ? ahb_hwdata[3:0] : capacity;

    always @(posedge hclk) begin
        if (!hresetn) begin
            threshold  <= 10'd0;
            group_base <= 16'd0;
            spill_base <= 28'd0;
            capacity   <= 4'd0;
        end else begin
            threshold  <= threshold_next;
            group_base <= group_base_next;
            spill_base <= spill_base_next;
            capacity   <= capacity_next;
        end
    end

    wire [57:0] configuration = {capacity, spill_base, group_base, threshold};

    // start request, four-phase; the holding registers change only while
    // request and acknowledge are both low, so a START that comes while
    // the acknowledge is still high is staged and raised later
    reg        start_raise;
    reg        start_queued;
    reg [57:0] start_staged;

    wire handshake_idle = ~start_req & ~start_acked;
    wire pending        = start_raise | start_queued | (start_req & ~start_acked);
    wire start_written  = write_control & ahb_hwdata[0];
    wire start_accepted = start_written & ~pending;
    wire start_taken    = start_req & start_acked;

    always @(posedge hclk) begin
        if (!hresetn) begin
            start_req    <= 1'b0;
            start_raise  <= 1'b0;
            start_queued <= 1'b0;
        end else begin
            if (start_raise)
                start_req <= 1'b1;
            else if (start_taken)
                start_req <= 1'b0;
            start_raise  <= (start_accepted & handshake_idle) | (start_queued & handshake_idle);
            if (start_accepted & ~handshake_idle)
                start_queued <= 1'b1;
            else if (handshake_idle)
                start_queued <= 1'b0;
        end
    end

    always @(posedge hclk) begin
        if (start_accepted & handshake_idle)
            start_config <= configuration;
        else if (start_queued & handshake_idle)
            start_config <= start_staged;
        if (start_accepted & ~handshake_idle)
            start_staged <= configuration;
    end

    // snapshot, four-phase; data is taken one cycle after the acknowledge
    reg         snapshot_hold;
    reg [145:0] status_copy;

    wire snapshot_capture = snapshot_req & snapshot_acked & snapshot_hold;
    wire snapshot_raise   = ~snapshot_req & ~snapshot_acked;

    always @(posedge hclk) begin
        if (!hresetn) begin
            snapshot_req  <= 1'b0;
            snapshot_hold <= 1'b0;
        end else begin
            if (snapshot_raise)
                snapshot_req <= 1'b1;
            else if (snapshot_capture)
                snapshot_req <= 1'b0;
            snapshot_hold <= snapshot_req & snapshot_acked & ~snapshot_hold;
        end
    end

    // while the core is in reset no snapshot arrives, so a copy that has
    // aged past the 40-cycle bound reads as the core's reset state
    localparam [5:0] STALE_AGE = 6'd32;

    reg [5:0] copy_age;
    reg       stale;

    wire stale_next = ~snapshot_capture & (stale | (copy_age == STALE_AGE - 6'd1));

    always @(posedge hclk) begin
        if (!hresetn) begin
            copy_age <= 6'd0;
            stale    <= 1'b0;
        end else begin
            if (snapshot_capture)
                copy_age <= 6'd0;
            else if (!stale_next)
                copy_age <= copy_age + 6'd1;
            stale <= stale_next;
        end
    end

    wire [145:0] status_copy_next = snapshot_capture ? snapshot_value : (stale_next ? 146'd0 : status_copy);

    always @(posedge hclk) begin
        if (!hresetn)
            status_copy <= 146'd0;
        else
            status_copy <= status_copy_next;
    end

    // after a START, STATUS shows BUSY until a snapshot requested after
    // the acknowledge has arrived
    reg override;
    reg acked;
    reg fresh;

    wire acked_next    = ~start_accepted & (acked | start_taken);
    wire fresh_next    = ~start_accepted & (fresh | (snapshot_raise & acked_next));
    wire override_next = start_accepted | (override & ~(snapshot_capture & fresh));

    always @(posedge hclk) begin
        if (!hresetn) begin
            override <= 1'b0;
            acked    <= 1'b0;
            fresh    <= 1'b0;
        end else begin
            override <= override_next;
            acked    <= acked_next;
            fresh    <= fresh_next;
        end
    end

    // read data, from the values after this cycle's write
    wire [4:0] status_next = stale_next    ? 5'd0 :
                             override_next ? {status_copy_next[4], 4'b0001} : status_copy_next[4:0];

    reg [31:0] read_value;

    always @(*) begin
        case (ahb_haddr[7:2])
            STATUS:             read_value = {27'd0, status_next};
            THRESHOLD:          read_value = {22'd0, threshold_next};
            GROUP_BASE:         read_value = {16'd0, group_base_next};
            SPILL_BASE:         read_value = {4'd0, spill_base_next};
            PARTITION_CAPACITY: read_value = {28'd0, capacity_next};
            ERROR:              read_value = {27'd0, status_copy_next[9:5]};
            PAIRS_IN:           read_value = status_copy_next[41:10];
            OUT_OF_BLOCK:       read_value = status_copy_next[73:42];
            SPILL_RECORDS:      read_value = status_copy_next[105:74];
            RESULTS:            read_value = status_copy_next[137:106];
            LANE_OVERFLOW:      read_value = {24'd0, status_copy_next[145:138]};
            default:            read_value = 32'd0;
        endcase
    end

    always @(posedge hclk) begin
        if (!hresetn)
            ahb_hrdata <= 32'd0;
        else if (selected & ~ahb_hwrite)
            ahb_hrdata <= read_value;
    end

endmodule
