`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;
  localparam int MARGIN_CYCLES = 256;
  localparam int MAX_CYCLES = 16384;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
`ifdef SCAN_TILE
  logic hclk;
  logic hresetn;
`endif

`ifdef SCAN_TILE
  agg_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hclk      (hclk),
    .hresetn   (hresetn),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  agg_lane dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  int length [CHAINS];
  // fixed arrays, since the simulator gives an unpacked array of queues one
  // shared queue
  bit stream [CHAINS][MAX_CYCLES];
  longint unsigned lfsr [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int compared [CHAINS];
  int cycles;

  function automatic bit next_bit(int chain);
    longint unsigned x = lfsr[chain];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    lfsr[chain] = x;
    return x[40];
  endfunction

  initial begin
    int failed = 0;
    int longest = 0;

    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c])) begin
        $display("SCAN FAIL: no +length%0d given", c);
        $finish;
      end
      if (length[c] > longest) longest = length[c];
      lfsr[c] = 64'h9e37_79b9_7f4a_7c15 ^ (64'(c + 1) * 64'h0123_4567_89ab_cdef);
      mismatches[c] = 0;
      first_mismatch[c] = -1;
      compared[c] = 0;
    end
    cycles = longest + MARGIN_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: a chain of %0d flops is longer than the bench holds", longest);
      $finish;
    end

    clk = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
`ifdef SCAN_TILE
    hclk = 1'b0;
    hresetn = 1'b1;
`endif

    // drive at the falling edge, sample just before the next rising edge
    for (int t = 0; t < cycles; t++) begin
      for (int c = 0; c < CHAINS; c++) begin
        automatic bit value = next_bit(c);
        stream[c][t] = value;
        scan_in[c] = value;
      end
      #(PERIOD_NS / 2);
      clk = 1'b1;
`ifdef SCAN_TILE
      hclk = 1'b1;
`endif
      #(PERIOD_NS / 2 - 0.1);
      // after edge t the last flop holds the bit driven before edge
      // t - length + 1, inverted once for every flop, since SDFH has QN only
      for (int c = 0; c < CHAINS; c++) begin
        automatic int source = t - length[c] + 1;
        if (source >= 0) begin
          automatic bit want = stream[c][source] ^ bit'(length[c] % 2);
          compared[c]++;
          if (scan_out[c] !== want) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0) first_mismatch[c] = t;
          end
        end
      end
      #0.1;
      clk = 1'b0;
`ifdef SCAN_TILE
      hclk = 1'b0;
`endif
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] != 0) failed++;
      $display("chain %0d: length %0d, %0d bits compared, %0d mismatches%s", c, length[c], compared[c],
               mismatches[c], mismatches[c] != 0 ? $sformatf(" from cycle %0d", first_mismatch[c]) : "");
    end
    $display("load: longest chain %0d flops, %.2f us a pattern at %.0f MHz", longest, longest * PERIOD_NS / 1000.0,
             1000.0 / PERIOD_NS);
    if (failed == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d chains", failed);
    $finish;
  end

endmodule
