module agg_lane_counter (
  input  wire         clk,
  input  wire         reset,

  input  wire         lookup_valid,
  input  wire [7:0]   lookup_group,
  input  wire         insert_valid,
  input  wire [7:0]   query_tag,

  input  wire         drain_read,
  input  wire [6:0]   drain_row,
  output wire [79:0]  drain_words,

  input  wire         clear_active,
  input  wire [6:0]   clear_row,
  input  wire         clear_count
);

  // A stage: read the bank of the group slot
  wire [1:0]   read_enable;
  wire [6:0]   read_row;
  wire [127:0] read_data;

  assign read_enable[0] = drain_read | (lookup_valid & ~lookup_group[0]);
  assign read_enable[1] = drain_read | (lookup_valid & lookup_group[0]);
  assign read_row = drain_read ? drain_row : lookup_group[7:1];

  // K stage and its write
  reg         k_insert;
  reg  [7:0]  k_group;
  reg  [31:0] k_count;
  wire [1:0]  write_enable;
  wire [6:0]  write_row;
  wire [63:0] write_data;

  assign write_enable[0] = (clear_active & clear_count) | (k_insert & ~k_group[0]);
  assign write_enable[1] = (clear_active & clear_count) | (k_insert & k_group[0]);
  assign write_row = clear_active ? clear_row : k_group[7:1];
  assign write_data = clear_active ? 64'd0 : {query_tag, 24'd0, k_count};

  genvar g;

  generate
    for (g = 0; g < 2; g = g + 1) begin : count_bank
      agg_sram_128x64 u_sram (
        .clk           (clk),
        .read_enable   (read_enable[g]),
        .read_address  (read_row),
        .read_data     (read_data[64*g +: 64]),
        .write_enable  (write_enable[g]),
        .write_address (write_row),
        .write_data    (write_data),
        .write_mask    ({64{1'b1}})
      );
    end
  endgenerate

  // R stage
  reg        r_valid;
  reg  [7:0] r_group;

  always @(posedge clk) begin
    if (reset) begin
      r_valid <= 1'b0;
    end else begin
      r_valid <= lookup_valid;
    end
  end

  always @(posedge clk) begin
    if (lookup_valid) begin
      r_group <= lookup_group;
    end
  end

  // tag and count of both banks, shared with the drain
  reg        c_valid;
  reg  [7:0] c_group;
  reg  [79:0] c_words;
  reg        c_read;

  always @(posedge clk) begin
    if (reset) begin
      c_valid <= 1'b0;
      c_read <= 1'b0;
    end else begin
      c_valid <= r_valid;
      c_read <= |read_enable;
    end
  end

  always @(posedge clk) begin
    if (r_valid) begin
      c_group <= r_group;
    end
  end

  always @(posedge clk) begin
    if (c_read) begin
      c_words <= {read_data[127:120], read_data[95:64], read_data[63:56], read_data[31:0]};
    end
  end

  assign drain_words = c_words;

  wire unused_zero_bits;

  assign unused_zero_bits = |{read_data[119:96], read_data[55:32]};

  // C stage: the four newest counts are not yet in the bank when this pair read it
  reg  [7:0]  w_group;
  reg         x_insert;
  reg  [7:0]  x_group;
  reg  [31:0] x_count;
  reg         y_insert;
  reg  [7:0]  y_group;
  reg  [31:0] y_count;
  reg  [31:0] z_count;

  wire [39:0] c_word;
  wire        stored_occupied;
  wire [31:0] stored_count;
  wire        match_w;
  wire        match_k;
  wire        match_x;
  wire        match_y;

  assign c_word = c_group[0] ? c_words[79:40] : c_words[39:0];
  assign stored_occupied = (c_word[39:32] == query_tag);
  assign stored_count = c_word[31:0] & {32{stored_occupied}};

  assign match_w = insert_valid & (w_group == c_group);
  assign match_k = k_insert & (k_group == c_group);
  assign match_x = x_insert & (x_group == c_group);
  assign match_y = y_insert & (y_group == c_group);

  // W stage: newest match wins
  reg  [4:0]  w_select;
  reg  [31:0] w_stored_count;

  always @(posedge clk) begin
    if (reset) begin
      w_select <= 5'd0;
    end else begin
      w_select[0] <= match_w;
      w_select[1] <= ~match_w & match_k;
      w_select[2] <= ~match_w & ~match_k & match_x;
      w_select[3] <= ~match_w & ~match_k & ~match_x & match_y;
      w_select[4] <= ~match_w & ~match_k & ~match_x & ~match_y;
    end
  end

  always @(posedge clk) begin
    if (c_valid) begin
      w_group <= c_group;
      w_stored_count <= stored_count;
    end
  end

  wire [31:0] base_count;
  wire [31:0] new_count;

  assign base_count = ({32{w_select[0]}} & k_count)
                    | ({32{w_select[1]}} & x_count)
                    | ({32{w_select[2]}} & y_count)
                    | ({32{w_select[3]}} & z_count)
                    | ({32{w_select[4]}} & w_stored_count);
  assign new_count = base_count + 32'd1;

  // K and older entries
  always @(posedge clk) begin
    if (reset) begin
      k_insert <= 1'b0;
      x_insert <= 1'b0;
      y_insert <= 1'b0;
    end else begin
      k_insert <= insert_valid;
      x_insert <= k_insert;
      y_insert <= x_insert;
    end
  end

  always @(posedge clk) begin
    k_group <= w_group;
    k_count <= new_count;
    x_group <= k_group;
    x_count <= k_count;
    y_group <= x_group;
    y_count <= x_count;
    z_count <= y_count;
  end

endmodule
