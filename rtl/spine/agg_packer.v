module agg_packer (
    input  wire         clk,
    input  wire         port_rst_n,
    input  wire         rst_n,
    input  wire         query_start,
    input  wire [15:0]  group_base,
    input  wire         incomplete,

    input  wire         row_valid,
    input  wire [31:0]  row_even,
    input  wire [31:0]  row_odd,
    output reg          row_credit,

    output wire         m_axis_tvalid,
    input  wire         m_axis_tready,
    output wire [255:0] m_axis_tdata,
    output wire [31:0]  m_axis_tkeep,
    output wire         m_axis_tlast,

    output reg  [31:0]  results,
    output reg          last_sent
);

    localparam ROW_SPACE = 8;

    // rows wait here; the drain control keeps ROW_SPACE credits
    wire        head_valid;
    wire [63:0] head;
    wire        head_taken;

    agg_fifo #(
        .WIDTH       (64),
        .DEPTH       (ROW_SPACE - 1),
        .PTR_WIDTH   (3),
        .COUNT_WIDTH (3)
    ) u_rows (
        .clk       (clk),
        .rst_n     (rst_n),
        .in_valid  (row_valid),
        .in_data   ({row_odd, row_even}),
        .out_valid (head_valid),
        .out_ready (head_taken),
        .out_data  (head)
    );

    wire beat_ready;

    // assembly of four results
    reg [255:0] slots;
    reg [2:0]   fill;
    reg [6:0]   row;
    reg         flush;

    wire [31:0] even_sum = head[31:0];
    wire [31:0] odd_sum  = head[63:32];
    wire        has_even = even_sum != 32'd0;
    wire        has_odd  = odd_sum != 32'd0;

    wire [63:0] even_result = {6'd0, incomplete, 1'b1, group_base, row, 1'b0, even_sum};
    wire [63:0] odd_result  = {6'd0, incomplete, 1'b1, group_base, row, 1'b1, odd_sum};

    wire [63:0] first = has_even ? even_result : odd_result;
    wire [1:0]  added = {1'b0, has_even} + {1'b0, has_odd};

    assign head_taken = head_valid & beat_ready & ~flush;

    // a full beat is held until the next result shows it is not the last
    reg [255:0] slots_next;
    reg [2:0]   fill_next;
    reg         emit;
    reg [255:0] emit_data;

    always @(*) begin
        slots_next = slots;
        fill_next  = fill + {1'b0, added};
        emit       = 1'b0;
        emit_data  = slots;
        if (fill == 3'd4 && added != 2'd0) begin
            emit               = 1'b1;
            slots_next[63:0]   = first;
            slots_next[127:64] = odd_result;
            fill_next          = {1'b0, added};
        end else if (fill == 3'd3 && added == 2'd2) begin
            emit                = 1'b1;
            emit_data[255:192]  = even_result;
            slots_next[63:0]    = odd_result;
            fill_next           = 3'd1;
        end else if (added != 2'd0) begin
            case (fill[1:0])
                2'd0: begin
                    slots_next[63:0] = first;
                    if (added == 2'd2)
                        slots_next[127:64] = odd_result;
                end
                2'd1: begin
                    slots_next[127:64] = first;
                    if (added == 2'd2)
                        slots_next[191:128] = odd_result;
                end
                2'd2: begin
                    slots_next[191:128] = first;
                    if (added == 2'd2)
                        slots_next[255:192] = odd_result;
                end
                default: begin
                    slots_next[255:192] = first;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fill       <= 3'd0;
            row        <= 7'd0;
            flush      <= 1'b0;
            row_credit <= 1'b0;
        end else begin
            row_credit <= head_taken;
            if (query_start) begin
                fill  <= 3'd0;
                row   <= 7'd0;
                flush <= 1'b0;
            end else if (flush & beat_ready) begin
                fill  <= 3'd0;
                flush <= 1'b0;
            end else if (head_taken) begin
                fill  <= fill_next;
                row   <= row + 7'd1;
                flush <= row == 7'd127;
            end
        end
    end

    always @(posedge clk) begin
        if (head_taken)
            slots <= slots_next;
    end

    // port register and skid buffer
    wire [3:0]  last_slots = (fill == 3'd4) ? 4'b1111 : ((4'b0001 << fill[1:0]) - 4'b0001);
    wire [31:0] last_keep  = {{8{last_slots[3]}}, {8{last_slots[2]}}, {8{last_slots[1]}}, {8{last_slots[0]}}};
    wire        last_beat  = flush & beat_ready;

    wire         beat_valid = last_beat | (head_taken & emit);
    wire [288:0] beat       = last_beat ? {1'b1, last_keep, slots} : {1'b0, 32'hffffffff, emit_data};

    agg_skid_buffer #(.WIDTH(289)) u_skid (
        .clk       (clk),
        .rst_n     (port_rst_n),
        .open      (rst_n),
        .in_valid  (beat_valid),
        .in_ready  (beat_ready),
        .in_data   (beat),
        .out_valid (m_axis_tvalid),
        .out_ready (m_axis_tready),
        .out_data  ({m_axis_tlast, m_axis_tkeep, m_axis_tdata})
    );

    // results sent
    wire port_take = m_axis_tvalid & m_axis_tready;

    reg       sent_valid;
    reg [2:0] sent;

    always @(posedge clk) begin
        if (!rst_n) begin
            sent_valid <= 1'b0;
            sent       <= 3'd0;
            last_sent  <= 1'b0;
        end else begin
            sent_valid <= port_take;
            sent       <= {2'd0, m_axis_tkeep[0]} + {2'd0, m_axis_tkeep[8]} + {2'd0, m_axis_tkeep[16]} + {2'd0, m_axis_tkeep[24]};
            last_sent  <= port_take & m_axis_tlast;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            results <= 32'd0;
        else if (query_start)
            results <= 32'd0;
        else if (sent_valid)
            results <= results + {29'd0, sent};
    end

endmodule
