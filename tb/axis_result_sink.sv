`timescale 1ns/1ps

module axis_result_sink
  import agg_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tvalid,
  output logic         tready,
  input  logic [255:0] tdata,
  input  logic [31:0]  tkeep,
  input  logic         tlast
);

  int          ready_percent;
  longint unsigned rng;

  logic [63:0] partial [$];
  int unsigned done_counts [$];
  logic [63:0] done_results [$];
  realtime     done_times [$];
  int unsigned queries_done;
  int unsigned beats_seen;
  realtime     last_done_time;

  logic         held;
  logic [255:0] held_data;
  logic [31:0]  held_keep;
  logic         held_last;

  function automatic void drop_partial();
    partial.delete();
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      tready <= 1'b0;
      held <= 1'b0;
      partial.delete();
    end else begin
      if (held && !(tvalid && tdata == held_data && tkeep == held_keep && tlast == held_last))
        report_error("result beat changed or dropped before TREADY");

      if (tvalid && tready) begin
        automatic bit ended = 0;
        beats_seen++;
        if (!tlast && tkeep != '1)
          report_error($sformatf("result beat without TLAST has TKEEP %h", tkeep));
        for (int i = 0; i < 4; i++) begin
          automatic logic [7:0] k = tkeep[8*i +: 8];
          automatic logic [63:0] r = tdata[64*i +: 64];
          if (k != 8'hff && k != 8'h00)
            report_error($sformatf("result slot %0d has mixed TKEEP %h", i, k));
          if (k == 8'h00) ended = 1;
          else begin
            if (ended) report_error($sformatf("result TKEEP %h is not filled from slot 0", tkeep));
            if (r[63:58] != 6'd0 || !r[56])
              report_error($sformatf("result %h: bits 63:58 not zero or valid bit clear", r));
            partial.push_back(r);
          end
        end
        if (tlast) begin
          done_counts.push_back(partial.size());
          foreach (partial[i]) done_results.push_back(partial[i]);
          done_times.push_back($realtime);
          last_done_time = $realtime;
          partial.delete();
          queries_done++;
        end
      end

      held <= tvalid && !tready;
      held_data <= tdata;
      held_keep <= tkeep;
      held_last <= tlast;
      tready <= int'(next_random(rng) % 100) < ready_percent;
    end
  end

  initial begin
    tready = 0;
    held = 0;
    held_data = 0;
    held_keep = 0;
    held_last = 0;
    ready_percent = 100;
    rng = 64'h5eed_0f_5111_c0de;
    queries_done = 0;
    beats_seen = 0;
    last_done_time = 0;
  end
endmodule
