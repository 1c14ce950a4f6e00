module agg_lane_spill (
  input  wire         clk,
  input  wire         reset,
  input  wire         scan_en,
  input  wire         test_mode,

  input  wire         query_start,
  input  wire [3:0]   capacity,
  input  wire         second_level,

  input  wire         record_valid,
  input  wire [2:0]   record_partition,
  input  wire [55:0]  record_pair,

  input  wire         flush_request,
  input  wire         clear_level2,
  input  wire [3:0]   region_select,
  output wire [15:0]  region_bursts,
  output wire         idle,

  output reg          release_valid,
  output reg          partition_full,

  input  wire         grant,
  output reg          spill_req,
  output reg  [3:0]   spill_region,
  output reg  [14:0]  spill_burst,
  output reg          spill_valid,
  output reg          spill_last,
  output reg  [255:0] spill_data
);

  integer p;
  integer i;

  // staging buffer: rows taken from a free pool, each partition a linked list
  reg  [63:0]  count;
  reg  [55:0]  head;
  reg  [55:0]  tail;
  reg  [6:0]   next_row [0:127];
  reg  [127:0] free_row;
  reg          spare_valid;
  reg  [6:0]   spare_row;
  reg  [7:0]   flush_pending;

  reg          copy_active;
  reg  [2:0]   copy_partition;
  reg  [6:0]   copy_row;
  reg  [3:0]   copy_index;
  reg  [4:0]   copy_amount;
  reg          copy_more;
  reg          capture_valid;
  reg  [3:0]   capture_index;
  reg          capture_record;
  reg          capture_last;
  reg  [15:0]  buffer_valid;
  reg  [895:0] buffer_pair;
  reg  [3:0]   burst_region;
  reg          burst_ready;
  reg          send_active;
  reg  [1:0]   send_beat;
  reg  [255:0] burst_count;

  reg [7:0]  partition_ready;
  reg [7:0]  partition_used;
  reg [7:0]  partition_more;
  reg [63:0] count_left;

  always @(*) begin
    for (p = 0; p < 8; p = p + 1) begin
      partition_ready[p] = (count[8*p+4 +: 4] != 4'd0);
      partition_used[p] = (count[8*p +: 8] != 8'd0);
      partition_more[p] = (count[8*p +: 8] > 8'd16);
      count_left[8*p +: 8] = partition_more[p] ? count[8*p +: 8] - 8'd16 : 8'd0;
    end
  end

  wire engine_busy;
  wire gate_enable;
  wire gated_clk;

  assign engine_busy = copy_active | capture_valid | burst_ready | spill_req | send_active;
  assign idle = ~engine_busy & ~|flush_pending & ~|partition_used;

  assign gate_enable = reset | query_start | record_valid | flush_request | clear_level2 | grant
                     | engine_busy | |flush_pending | |partition_ready | ~spare_valid
                     | release_valid | partition_full | spill_valid;

  agg_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // next partition to copy: one with a whole burst or one left to flush
  wire [7:0] copy_candidate;
  reg  [2:0] copy_choice;
  wire       copy_start;

  assign copy_candidate = partition_ready | flush_pending;

  always @(*) begin
    copy_choice = 3'd0;
    for (p = 7; p >= 0; p = p - 1) begin
      if (copy_candidate[p]) begin
        copy_choice = p[2:0];
      end
    end
  end

  assign copy_start = ~engine_busy & |copy_candidate;

  reg [4:0] choice_count;
  reg [6:0] choice_head;

  always @(*) begin
    choice_count = 5'd0;
    choice_head = 7'd0;
    for (p = 0; p < 8; p = p + 1) begin
      if (copy_choice == p[2:0]) begin
        choice_count = count[8*p +: 5];
        choice_head = head[7*p +: 7];
      end
    end
  end

  // a copy takes at most 16 records
  wire       choice_more;
  wire [4:0] choice_amount;

  assign choice_more = partition_more[copy_choice];
  assign choice_amount = choice_more ? 5'd16 : choice_count;

  // a record takes the spare row and is linked behind its partition's tail,
  // unless the list is empty. a claim of the same partition in the same cycle
  // counts first, and only the count flags are used to keep this path short.
  reg  [6:0] record_tail;
  wire       record_claimed;
  wire       record_linked;

  always @(*) begin
    record_tail = 7'd0;
    for (p = 0; p < 8; p = p + 1) begin
      if (record_partition == p[2:0]) begin
        record_tail = tail[7*p +: 7];
      end
    end
  end

  assign record_claimed = copy_start & (copy_choice == record_partition);
  assign record_linked = record_claimed ? partition_more[record_partition] : partition_used[record_partition];

  // rows are read after the edge that counted them and return to the pool
  // with their read, so the macro never reads and writes one row at one edge
  wire [63:0] staging_read_data;
  wire        copy_record;

  assign copy_record = copy_active & ({1'b0, copy_index} < copy_amount);

  agg_sram_128x64 u_staging (
    .clk           (clk),
    .read_enable   (copy_record),
    .read_address  (copy_row),
    .read_data     (staging_read_data),
    .write_enable  (record_valid),
    .write_address (spare_row),
    .write_data    ({8'd0, record_pair}),
    .write_mask    ({64{1'b1}})
  );

  wire unused_staging_bits;

  assign unused_staging_bits = |staging_read_data[63:56];

  // lists and counts
  wire [6:0] copy_link;

  assign copy_link = next_row[copy_row];

  always @(posedge gated_clk) begin
    if (reset) begin
      count <= 64'd0;
      flush_pending <= 8'd0;
    end else begin
      for (p = 0; p < 8; p = p + 1) begin
        if (copy_start && copy_choice == p[2:0]) begin
          count[8*p +: 8] <= count_left[8*p +: 8] + {7'd0, record_valid && record_partition == p[2:0]};
        end else if (record_valid && record_partition == p[2:0]) begin
          count[8*p +: 8] <= count[8*p +: 8] + 8'd1;
        end
        if (copy_start && copy_choice == p[2:0] && !choice_more) begin
          flush_pending[p] <= 1'b0;
        end else if (flush_request) begin
          flush_pending[p] <= partition_used[p];
        end
      end
    end
  end

  // a claim that leaves records behind moves the head past its 16 rows once
  // the copy reaches the last of them, whose link was set before the claim
  always @(posedge gated_clk) begin
    for (p = 0; p < 8; p = p + 1) begin
      if (record_valid && record_partition == p[2:0] && !record_linked) begin
        head[7*p +: 7] <= spare_row;
      end else if (copy_active && copy_more && copy_index == 4'd15 && copy_partition == p[2:0]) begin
        head[7*p +: 7] <= copy_link;
      end
      if (record_valid && record_partition == p[2:0]) begin
        tail[7*p +: 7] <= spare_row;
      end
    end
  end

  always @(posedge gated_clk) begin
    if (record_valid && record_linked) begin
      next_row[record_tail] <= spare_row;
    end
  end

  // free pool, with one row held ready so that the search is off the record path
  reg  [7:0]  group_free;
  reg  [2:0]  free_group;
  reg  [3:0]  group_first [0:7];
  wire [6:0]  first_free;
  wire        spare_load;

  always @(*) begin
    for (p = 0; p < 8; p = p + 1) begin
      group_free[p] = |free_row[16*p +: 16];
      group_first[p] = 4'd0;
      for (i = 15; i >= 0; i = i - 1) begin
        if (free_row[16*p + i]) begin
          group_first[p] = i[3:0];
        end
      end
    end
    free_group = 3'd0;
    for (p = 7; p >= 0; p = p - 1) begin
      if (group_free[p]) begin
        free_group = p[2:0];
      end
    end
  end

  assign first_free = {free_group, group_first[free_group]};
  assign spare_load = record_valid | ~spare_valid;

  always @(posedge gated_clk) begin
    if (reset) begin
      free_row <= {128{1'b1}};
      spare_valid <= 1'b0;
      release_valid <= 1'b0;
    end else begin
      for (i = 0; i < 128; i = i + 1) begin
        if (copy_record && copy_row == i[6:0]) begin
          free_row[i] <= 1'b1;
        end else if (spare_load && first_free == i[6:0]) begin
          free_row[i] <= 1'b0;
        end
      end
      if (spare_load) begin
        spare_valid <= |group_free;
      end
      release_valid <= copy_record;
    end
  end

  always @(posedge gated_clk) begin
    if (spare_load) begin
      spare_row <= first_free;
    end
  end

  // copy into the burst buffer, one record a cycle
  always @(posedge gated_clk) begin
    if (reset) begin
      copy_active <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      if (copy_start) begin
        copy_active <= 1'b1;
      end else if (copy_active && copy_index == 4'd15) begin
        copy_active <= 1'b0;
      end
      capture_valid <= copy_active;
    end
  end

  always @(posedge gated_clk) begin
    if (copy_start) begin
      copy_partition <= copy_choice;
      copy_amount <= choice_amount;
      copy_more <= choice_more;
      copy_row <= choice_head;
      copy_index <= 4'd0;
      burst_region <= {second_level, copy_choice};
    end else if (copy_active) begin
      copy_index <= copy_index + 4'd1;
      if (copy_record) begin
        copy_row <= copy_link;
      end
    end
  end

  always @(posedge gated_clk) begin
    capture_index <= copy_index;
    capture_record <= copy_record;
    capture_last <= copy_active & (copy_index == 4'd15);
  end

  always @(posedge gated_clk) begin
    if (capture_valid) begin
      for (i = 0; i < 16; i = i + 1) begin
        if (capture_index == i[3:0]) begin
          buffer_valid[i] <= capture_record;
          buffer_pair[56*i +: 56] <= capture_record ? staging_read_data[55:0] : 56'd0;
        end
      end
    end
  end

  // burst offer, or drop when the region is full
  reg  [15:0] region_count;
  reg  [15:0] capacity_mask;
  wire        region_full;

  always @(*) begin
    region_count = 16'd0;
    for (i = 0; i < 16; i = i + 1) begin
      if (burst_region == i[3:0]) begin
        region_count = burst_count[16*i +: 16];
      end
    end
    for (i = 0; i < 16; i = i + 1) begin
      capacity_mask[i] = (i[3:0] >= capacity);
    end
  end

  assign region_full = |(region_count & capacity_mask);

  always @(posedge gated_clk) begin
    if (reset) begin
      burst_ready <= 1'b0;
      spill_req <= 1'b0;
      partition_full <= 1'b0;
      burst_count <= 256'd0;
    end else begin
      partition_full <= 1'b0;
      if (capture_valid && capture_last) begin
        burst_ready <= 1'b1;
      end else if (burst_ready) begin
        burst_ready <= 1'b0;
        if (region_full) begin
          partition_full <= 1'b1;
        end else begin
          spill_req <= 1'b1;
        end
      end else if (grant && spill_req) begin
        spill_req <= 1'b0;
      end
      if (query_start) begin
        burst_count <= 256'd0;
      end else if (burst_ready && !region_full) begin
        for (i = 0; i < 16; i = i + 1) begin
          if (burst_region == i[3:0]) begin
            burst_count[16*i +: 16] <= burst_count[16*i +: 16] + 16'd1;
          end
        end
      end else if (clear_level2) begin
        burst_count[255:128] <= 128'd0;
      end
    end
  end

  always @(posedge gated_clk) begin
    if (burst_ready) begin
      spill_region <= burst_region;
      spill_burst <= region_count[14:0];
    end
  end

  // four beats back to back after the grant
  reg [255:0] beat_data;
  reg [1:0]   beat_number;
  reg [3:0]   record_number;

  always @(*) begin
    beat_number = (grant && spill_req) ? 2'd0 : send_beat;
    for (i = 0; i < 4; i = i + 1) begin
      record_number = {beat_number, i[1:0]};
      beat_data[64*i +: 64] = {7'd0, buffer_valid[record_number], buffer_pair[56*record_number +: 56]};
    end
  end

  always @(posedge gated_clk) begin
    if (reset) begin
      send_active <= 1'b0;
      send_beat <= 2'd0;
      spill_valid <= 1'b0;
      spill_last <= 1'b0;
    end else begin
      if (grant && spill_req) begin
        send_active <= 1'b1;
        send_beat <= 2'd1;
        spill_valid <= 1'b1;
        spill_last <= 1'b0;
      end else if (send_active) begin
        send_beat <= send_beat + 2'd1;
        spill_valid <= 1'b1;
        spill_last <= (send_beat == 2'd3);
        if (send_beat == 2'd3) begin
          send_active <= 1'b0;
        end
      end else begin
        spill_valid <= 1'b0;
        spill_last <= 1'b0;
      end
    end
  end

  always @(posedge gated_clk) begin
    if ((grant && spill_req) || send_active) begin
      spill_data <= beat_data;
    end
  end

  // replay lengths
  reg [15:0] selected_bursts;

  always @(*) begin
    selected_bursts = 16'd0;
    for (i = 0; i < 16; i = i + 1) begin
      if (region_select == i[3:0]) begin
        selected_bursts = burst_count[16*i +: 16];
      end
    end
  end

  assign region_bursts = selected_bursts;

endmodule
