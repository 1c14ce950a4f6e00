module agg_lane_drain (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        test_mode,

  input  wire        query_start,
  input  wire        drain,
  input  wire [7:0]  query_tag,
  output wire        read_valid,
  output reg  [6:0]  read_row,
  input  wire [79:0] words,

  output reg         count_valid,
  output reg  [32:0] count_even,
  output reg  [32:0] count_odd
);

  reg read_done;
  reg data_ready;

  wire gate_enable;
  wire gated_clk;

  assign gate_enable = reset | query_start | drain | read_done | data_ready | count_valid;

  agg_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  assign read_valid = drain;

  always @(posedge gated_clk) begin
    if (reset || query_start) begin
      read_row <= 7'd0;
    end else if (drain) begin
      read_row <= read_row + 7'd1;
    end
  end

  always @(posedge gated_clk) begin
    if (reset) begin
      read_done <= 1'b0;
      data_ready <= 1'b0;
      count_valid <= 1'b0;
    end else begin
      read_done <= drain;
      data_ready <= read_done;
      count_valid <= data_ready;
    end
  end

  // a row is occupied when its tag is the current query tag
  wire even_occupied;
  wire odd_occupied;

  assign even_occupied = (words[39:32] == query_tag) && (query_tag != 8'd0);
  assign odd_occupied = (words[79:72] == query_tag) && (query_tag != 8'd0);

  always @(posedge gated_clk) begin
    if (data_ready) begin
      count_even <= {even_occupied, words[31:0] & {32{even_occupied}}};
      count_odd <= {odd_occupied, words[71:40] & {32{odd_occupied}}};
    end
  end

endmodule
