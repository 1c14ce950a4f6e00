module agg_lane (
  input  wire         clk,
  input  wire         rst_n,

  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [7:0]   scan_in,
  output wire [7:0]   scan_out,

  input  wire [3:0]   pair_mask,
  input  wire [223:0] pair_data,
  input  wire [35:0]  pair_slot,
  input  wire [23:0]  pair_part,
  input  wire         pair_end,
  output reg          credit_return,

  input  wire         ctl_start,
  input  wire [9:0]   ctl_threshold,
  input  wire [3:0]   ctl_capacity,
  input  wire         ctl_spill_grant,
  input  wire         ctl_replay_ack,
  input  wire         ctl_error,
  input  wire         ctl_drain,

  output wire         spill_req,
  output wire [3:0]   spill_region,
  output wire [14:0]  spill_burst,
  output wire         spill_valid,
  output wire         spill_last,
  output wire [255:0] spill_data,

  output wire         stat_replay_req,
  output wire [3:0]   stat_replay_region,
  output wire [15:0]  stat_replay_bursts,
  output wire         stat_ready,
  output wire         stat_done,
  output reg          stat_overflow,
  output reg          stat_incomplete,
  output reg          stat_partition_full,
  output reg          stat_level2_overflow,

  output wire         count_valid,
  output wire [32:0]  count_even,
  output wire [32:0]  count_odd
);

  // chains are stitched after placement
  assign scan_out = 8'd0;

  wire unused_scan_in;

  assign unused_scan_in = |scan_in;

  // reset, registered once before fan-out
  reg reset;

  always @(posedge clk) begin
    reset <= ~rst_n;
  end

  // input registers
  reg [3:0]   mask_in;
  reg [223:0] pair_in;
  reg [35:0]  slot_in;
  reg [23:0]  part_in;
  reg         end_in;
  reg         start_in;
  reg [9:0]   threshold_in;
  reg [3:0]   capacity_in;
  reg         grant_in;
  reg         ack_in;
  reg         error_in;
  reg         drain_in;

  always @(posedge clk) begin
    if (reset) begin
      mask_in <= 4'd0;
      end_in <= 1'b0;
      start_in <= 1'b0;
      grant_in <= 1'b0;
      ack_in <= 1'b0;
      error_in <= 1'b0;
      drain_in <= 1'b0;
    end else begin
      mask_in <= pair_mask;
      end_in <= pair_end;
      start_in <= ctl_start;
      grant_in <= ctl_spill_grant;
      ack_in <= ctl_replay_ack;
      error_in <= ctl_error;
      drain_in <= ctl_drain;
    end
  end

  always @(posedge clk) begin
    pair_in <= pair_data;
    slot_in <= pair_slot;
    part_in <= pair_part;
    threshold_in <= ctl_threshold;
    capacity_in <= ctl_capacity;
  end

  // query configuration
  reg [9:0] threshold;
  reg [3:0] capacity;

  always @(posedge clk) begin
    if (reset) begin
      threshold <= 10'd0;
      capacity <= 4'd0;
    end else if (start_in) begin
      threshold <= threshold_in;
      capacity <= capacity_in;
    end
  end

  // input queue
  wire        head_valid;
  wire [55:0] head_pair;
  wire [8:0]  head_slot;
  wire [5:0]  head_part;
  wire        queue_empty;
  wire        dequeue;

  agg_lane_queue u_queue (
    .clk        (clk),
    .reset      (reset),
    .write_mask (mask_in),
    .write_pair (pair_in),
    .write_slot (slot_in),
    .write_part (part_in),
    .dequeue    (dequeue),
    .head_valid (head_valid),
    .head_pair  (head_pair),
    .head_slot  (head_slot),
    .head_part  (head_part),
    .empty      (queue_empty)
  );

  always @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= dequeue;
    end
  end

  // replay control
  wire        run;
  wire [1:0]  level;
  wire [7:0]  generation;
  wire [7:0]  query_tag;
  wire        phase_start;
  wire        clear_active;
  wire [6:0]  clear_row;
  wire        clear_set;
  wire        clear_count;
  wire        flush_request;
  wire        clear_level2;
  wire [3:0]  region_select;
  wire [15:0] region_bursts;
  wire        pipe_empty;
  wire        decided;
  wire        overflowed;
  wire        spill_idle;

  agg_lane_replay u_replay (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .query_start   (start_in),
    .pair_end      (end_in),
    .replay_ack    (ack_in),
    .queue_empty   (queue_empty & ~|mask_in),
    .pipe_empty    (pipe_empty),
    .decided       (decided),
    .overflowed    (overflowed),
    .spill_idle    (spill_idle),
    .region_bursts (region_bursts),
    .ready         (stat_ready),
    .done          (stat_done),
    .run           (run),
    .level         (level),
    .generation    (generation),
    .query_tag     (query_tag),
    .phase_start   (phase_start),
    .clear_active  (clear_active),
    .clear_row     (clear_row),
    .clear_set     (clear_set),
    .clear_count   (clear_count),
    .flush_request (flush_request),
    .clear_level2  (clear_level2),
    .region_select (region_select),
    .replay_req    (stat_replay_req),
    .replay_region (stat_replay_region),
    .replay_bursts (stat_replay_bursts)
  );

  // probe pipeline and set banks
  wire        release_valid;
  wire        lookup_valid;
  wire [7:0]  lookup_group;
  wire        insert_valid;
  wire        record_valid;
  wire [2:0]  record_partition;
  wire [55:0] record_pair;
  wire        resident_overflow;
  wire        pair_lost;

  agg_lane_probe u_probe (
    .clk               (clk),
    .reset             (reset),
    .head_valid        (head_valid),
    .head_pair         (head_pair),
    .head_slot         (head_slot),
    .head_part         (head_part),
    .dequeue           (dequeue),
    .run               (run),
    .level             (level),
    .generation        (generation),
    .phase_start       (phase_start),
    .threshold         (threshold),
    .release_valid     (release_valid),
    .clear_active      (clear_active),
    .clear_row         (clear_row),
    .clear_set         (clear_set),
    .lookup_valid      (lookup_valid),
    .lookup_group      (lookup_group),
    .insert_valid      (insert_valid),
    .record_valid      (record_valid),
    .record_partition  (record_partition),
    .record_pair       (record_pair),
    .pipe_empty        (pipe_empty),
    .decided           (decided),
    .overflowed        (overflowed),
    .resident_overflow (resident_overflow),
    .pair_lost         (pair_lost)
  );

  // counter banks
  wire        drain_read;
  wire [6:0]  drain_row;
  wire [79:0] drain_words;

  agg_lane_counter u_counter (
    .clk          (clk),
    .reset        (reset),
    .lookup_valid (lookup_valid),
    .lookup_group (lookup_group),
    .insert_valid (insert_valid),
    .query_tag    (query_tag),
    .drain_read   (drain_read),
    .drain_row    (drain_row),
    .drain_words  (drain_words),
    .clear_active (clear_active),
    .clear_row    (clear_row),
    .clear_count  (clear_count)
  );

  // spill partitioner
  wire partition_full;

  agg_lane_spill u_spill (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .query_start       (start_in),
    .capacity          (capacity),
    .second_level      (level[0]),
    .record_valid      (record_valid),
    .record_partition  (record_partition),
    .record_pair       (record_pair),
    .flush_request     (flush_request),
    .clear_level2      (clear_level2),
    .region_select     (region_select),
    .region_bursts     (region_bursts),
    .idle              (spill_idle),
    .release_valid     (release_valid),
    .partition_full    (partition_full),
    .grant             (grant_in),
    .spill_req         (spill_req),
    .spill_region      (spill_region),
    .spill_burst       (spill_burst),
    .spill_valid       (spill_valid),
    .spill_last        (spill_last),
    .spill_data        (spill_data)
  );

  // drain
  agg_lane_drain u_drain (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .query_start (start_in),
    .drain       (drain_in),
    .query_tag   (query_tag),
    .read_valid  (drain_read),
    .read_row    (drain_row),
    .words       (drain_words),
    .count_valid (count_valid),
    .count_even  (count_even),
    .count_odd   (count_odd)
  );

  // sticky status of the query
  always @(posedge clk) begin
    if (reset || start_in) begin
      stat_overflow <= 1'b0;
      stat_incomplete <= 1'b0;
      stat_partition_full <= 1'b0;
      stat_level2_overflow <= 1'b0;
    end else begin
      if (resident_overflow) begin
        stat_overflow <= 1'b1;
      end
      if (error_in || partition_full || pair_lost) begin
        stat_incomplete <= 1'b1;
      end
      if (partition_full) begin
        stat_partition_full <= 1'b1;
      end
      if (pair_lost) begin
        stat_level2_overflow <= 1'b1;
      end
    end
  end

endmodule
