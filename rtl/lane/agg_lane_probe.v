module agg_lane_probe (
  input  wire         clk,
  input  wire         reset,

  input  wire         head_valid,
  input  wire [55:0]  head_pair,
  input  wire [8:0]   head_slot,
  input  wire [5:0]   head_part,
  output wire         dequeue,

  input  wire         run,
  input  wire [1:0]   level,
  input  wire [7:0]   generation,
  input  wire         phase_start,
  input  wire [9:0]   threshold,

  input  wire         release_valid,

  input  wire         clear_active,
  input  wire [6:0]   clear_row,
  input  wire         clear_set,

  output wire         lookup_valid,
  output wire [7:0]   lookup_group,
  output wire         insert_valid,

  output wire         record_valid,
  output wire [2:0]   record_partition,
  output wire [55:0]  record_pair,

  output wire         pipe_empty,
  output wire         decided,
  output reg          overflowed,
  output wire         resident_overflow,
  output wire         pair_lost
);

  integer b;

  // a pair leaves the queue only while the staging buffer has a row for it,
  // so a full buffer stalls the queue and never drops a record. credits
  // count free rows less pairs in flight.
  reg  [7:0]  credit;
  reg         has_credit;
  wire [7:0]  credit_next;
  wire        credit_ok;

  assign credit_ok = level[1] | has_credit;
  assign dequeue = run & head_valid & credit_ok;

  // Q to A: window rows per bank
  wire [6:0] head_row;
  wire [6:0] head_row_next;
  reg  [27:0] head_rows;

  assign head_row = head_slot[8:2];
  assign head_row_next = head_slot[8:2] + 7'd1;

  always @(*) begin
    for (b = 0; b < 4; b = b + 1) begin
      if (b >= head_slot[1:0]) begin
        head_rows[7*b +: 7] = head_row;
      end else begin
        head_rows[7*b +: 7] = head_row_next;
      end
    end
  end

  reg         a_valid;
  reg  [55:0] a_pair;
  reg  [1:0]  a_low;
  reg  [5:0]  a_part;
  reg  [27:0] a_rows;

  always @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= dequeue;
    end
  end

  always @(posedge clk) begin
    if (dequeue) begin
      a_pair <= head_pair;
      a_low <= head_slot[1:0];
      a_part <= head_part;
      a_rows <= head_rows;
    end
  end

  // set banks
  wire [255:0] bank_read_data;
  wire [3:0]   bank_write_enable;
  wire [6:0]   bank_write_row [0:3];
  wire [63:0]  bank_write_data;

  reg         w_valid;
  reg         w_insert;
  reg         w_spill;
  reg         w_lost;
  reg         w_resident_overflow;
  reg  [3:0]  w_bank;
  reg  [6:0]  w_row;
  reg  [55:0] w_pair;
  reg  [5:0]  w_part;

  assign bank_write_data = clear_active ? 64'd0 : {generation, w_pair};

  genvar g;

  generate
    for (g = 0; g < 4; g = g + 1) begin : set_bank
      assign bank_write_enable[g] = (clear_active & clear_set) | (w_insert & w_bank[g]);
      assign bank_write_row[g] = clear_active ? clear_row : w_row;

      agg_sram_128x64 u_sram (
        .clk           (clk),
        .read_enable   (a_valid),
        .read_address  (a_rows[7*g +: 7]),
        .read_data     (bank_read_data[64*g +: 64]),
        .write_enable  (bank_write_enable[g]),
        .write_address (bank_write_row[g]),
        .write_data    (bank_write_data),
        .write_mask    ({64{1'b1}})
      );
    end
  endgenerate

  // R stage
  reg         r_valid;
  reg  [55:0] r_pair;
  reg  [1:0]  r_low;
  reg  [5:0]  r_part;
  reg  [27:0] r_rows;

  always @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= a_valid;
    end
  end

  always @(posedge clk) begin
    if (a_valid) begin
      r_pair <= a_pair;
      r_low <= a_low;
      r_part <= a_part;
      r_rows <= a_rows;
    end
  end

  reg         c_valid;
  reg  [55:0] c_pair;
  reg  [1:0]  c_low;
  reg  [5:0]  c_part;
  reg  [27:0] c_rows;
  reg  [255:0] c_words;

  reg         k_insert;
  reg  [3:0]  k_bank;
  reg  [6:0]  k_row;
  reg  [55:0] k_pair;

  // compare against the older in-flight inserts a cycle early, so that stage C
  // only merges valid bits. the pair now in C decides this cycle, so only its
  // rows and pair equality can be prepared.
  reg  [3:0]  r_row_match;
  reg  [3:0]  r_forward_occupied;
  reg  [3:0]  r_forward_equal;
  wire        r_equal_c;
  wire        r_equal_w;
  wire        r_equal_k;
  reg         w_hit;
  reg         k_hit;

  assign r_equal_c = (r_pair == c_pair);
  assign r_equal_w = (r_pair == w_pair);
  assign r_equal_k = (r_pair == k_pair);

  always @(*) begin
    for (b = 0; b < 4; b = b + 1) begin
      r_row_match[b] = (c_rows[7*b +: 7] == r_rows[7*b +: 7]);
      w_hit = w_insert & w_bank[b] & (w_row == r_rows[7*b +: 7]);
      k_hit = k_insert & k_bank[b] & (k_row == r_rows[7*b +: 7]);
      r_forward_occupied[b] = w_hit | k_hit;
      r_forward_equal[b] = (w_hit & r_equal_w) | (k_hit & r_equal_k);
    end
  end

  reg  [3:0]  c_row_match;
  reg  [3:0]  c_forward_occupied;
  reg  [3:0]  c_forward_equal;
  reg         c_equal_previous;

  always @(posedge clk) begin
    if (reset) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= r_valid;
    end
  end

  always @(posedge clk) begin
    if (r_valid) begin
      c_pair <= r_pair;
      c_low <= r_low;
      c_part <= r_part;
      c_rows <= r_rows;
      c_words <= bank_read_data;
      c_row_match <= r_row_match;
      c_forward_occupied <= r_forward_occupied;
      c_forward_equal <= r_forward_equal;
      c_equal_previous <= r_equal_c;
    end
  end

  // C stage: stored slots
  reg [3:0] stored_occupied;
  reg [3:0] stored_equal;

  always @(*) begin
    for (b = 0; b < 4; b = b + 1) begin
      stored_occupied[b] = (c_words[64*b+56 +: 8] == generation);
      stored_equal[b] = stored_occupied[b] & (c_words[64*b +: 56] == c_pair);
    end
  end

  // a bank row written at the edge of the read returns unknown data. the
  // insert in flight to that slot then replaces the stored word.
  wire [3:0] previous_hit;
  wire [3:0] forward_any;
  wire [3:0] occupied;
  wire [3:0] equal;

  assign previous_hit = {4{w_insert}} & w_bank & c_row_match;
  assign forward_any = previous_hit | c_forward_occupied;
  assign occupied = stored_occupied | forward_any;
  assign equal = (stored_equal & ~forward_any) | c_forward_equal | (previous_hit & {4{c_equal_previous}});

  // window order starts at bank c_low
  reg  [3:0] occupied_window;
  wire [3:0] free_window;
  wire [3:0] first_free;
  reg  [3:0] insert_bank;

  always @(*) begin
    case (c_low)
      2'd0:    occupied_window = occupied;
      2'd1:    occupied_window = {occupied[0], occupied[3:1]};
      2'd2:    occupied_window = {occupied[1:0], occupied[3:2]};
      default: occupied_window = {occupied[2:0], occupied[3]};
    endcase
  end

  assign free_window = ~occupied_window;
  assign first_free[0] = free_window[0];
  assign first_free[1] = free_window[1] & ~free_window[0];
  assign first_free[2] = free_window[2] & ~|free_window[1:0];
  assign first_free[3] = free_window[3] & ~|free_window[2:0];

  always @(*) begin
    case (c_low)
      2'd0:    insert_bank = first_free;
      2'd1:    insert_bank = {first_free[2:0], first_free[3]};
      2'd2:    insert_bank = {first_free[1:0], first_free[3:2]};
      default: insert_bank = {first_free[0], first_free[3:1]};
    endcase
  end

  // C stage: decision
  reg        set_full;
  reg  [9:0] occupancy;
  wire       duplicate;
  wire       window_full;
  wire       blocked;
  wire       decide_insert;
  wire       decide_overflow;
  wire [9:0] occupancy_plus_one;
  wire       threshold_next;
  reg  [6:0] insert_row;

  assign duplicate = |equal;
  assign window_full = &occupied;
  assign blocked = overflowed | set_full | window_full;
  assign decide_insert = c_valid & ~duplicate & ~blocked;
  assign decide_overflow = c_valid & ~duplicate & blocked;

  assign occupancy_plus_one = occupancy + 10'd1;
  assign threshold_next = (threshold != 10'd0) && (occupancy_plus_one == threshold);

  always @(*) begin
    insert_row = 7'd0;
    for (b = 0; b < 4; b = b + 1) begin
      insert_row = insert_row | ({7{insert_bank[b]}} & c_rows[7*b +: 7]);
    end
  end

  always @(posedge clk) begin
    if (reset || phase_start) begin
      overflowed <= 1'b0;
      set_full <= 1'b0;
      occupancy <= 10'd0;
    end else begin
      if (decide_overflow) begin
        overflowed <= 1'b1;
      end
      if (decide_insert) begin
        set_full <= threshold_next;
        occupancy <= occupancy_plus_one;
      end
    end
  end

  // W stage
  always @(posedge clk) begin
    if (reset) begin
      w_valid <= 1'b0;
      w_insert <= 1'b0;
      w_spill <= 1'b0;
      w_lost <= 1'b0;
      w_resident_overflow <= 1'b0;
    end else begin
      w_valid <= c_valid;
      w_insert <= decide_insert;
      w_spill <= decide_overflow & ~level[1];
      w_lost <= decide_overflow & level[1];
      w_resident_overflow <= decide_overflow & (level == 2'd0);
    end
  end

  always @(posedge clk) begin
    if (c_valid) begin
      w_bank <= insert_bank;
      w_row <= insert_row;
      w_pair <= c_pair;
      w_part <= c_part;
    end
  end

  // K stage, kept for forwarding
  always @(posedge clk) begin
    if (reset) begin
      k_insert <= 1'b0;
    end else begin
      k_insert <= w_insert;
    end
  end

  always @(posedge clk) begin
    if (w_valid) begin
      k_bank <= w_bank;
      k_row <= w_row;
      k_pair <= w_pair;
    end
  end

  reg k_valid;

  always @(posedge clk) begin
    if (reset) begin
      k_valid <= 1'b0;
    end else begin
      k_valid <= w_valid;
    end
  end

  // credit update
  wire credit_take;
  wire credit_give;

  assign credit_take = dequeue & ~level[1];
  assign credit_give = w_valid & ~w_spill & ~level[1];
  assign credit_next = credit - {7'd0, credit_take} + {7'd0, credit_give} + {7'd0, release_valid};

  always @(posedge clk) begin
    if (reset) begin
      credit <= 8'd128;
      has_credit <= 1'b1;
    end else begin
      credit <= credit_next;
      has_credit <= (credit_next != 8'd0);
    end
  end

  wire [2:0] w_target;

  assign w_target = level[0] ? w_part[5:3] : w_part[2:0];

  assign lookup_valid = a_valid;
  assign lookup_group = a_pair[39:32];
  assign insert_valid = w_insert;

  assign record_valid = w_spill;
  assign record_partition = w_target;
  assign record_pair = w_pair;

  assign pipe_empty = ~(a_valid | r_valid | c_valid | w_valid | k_valid);
  assign decided = ~(a_valid | r_valid | c_valid);
  assign resident_overflow = w_resident_overflow;
  assign pair_lost = w_lost;

endmodule
