module agg_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire scan_en,
  input  wire test_mode,
  output wire gated_clk
);

  wire test_enable;

  assign test_enable = scan_en | test_mode;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
