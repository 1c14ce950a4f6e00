`timescale 1ns/1ps

module axis_pair_source
  import agg_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  output logic         tvalid,
  input  logic         tready,
  output logic [255:0] tdata,
  output logic [31:0]  tkeep,
  output logic         tlast
);

  beat_t       beats [$];
  int          gap_percent;
  longint unsigned rng;

  longint      cycle;
  int unsigned pairs_accepted;
  int unsigned beats_accepted;
  int unsigned queries_ended;
  longint      first_accept_cycle;
  longint      last_accept_cycle;
  longint      valid_low_cycles;
  realtime     last_tlast_time;

  // accepted-pair totals by time, for snapshot bracket checks
  realtime     history_time [$];
  int unsigned history_count [$];

  function automatic void push(beat_t beat);
    beats.push_back(beat);
  endfunction

  function automatic void clear_figures();
    pairs_accepted = 0;
    beats_accepted = 0;
    first_accept_cycle = -1;
    last_accept_cycle = -1;
    valid_low_cycles = 0;
    history_time.delete();
    history_count.delete();
    history_time.push_back($realtime);
    history_count.push_back(0);
  endfunction

  function automatic int unsigned accepted_at(realtime t);
    int lo = 0;
    int hi = history_time.size() - 1;
    if (hi < 0 || history_time[0] > t) return 0;
    while (lo < hi) begin
      int mid = (lo + hi + 1) / 2;
      if (history_time[mid] <= t) lo = mid;
      else hi = mid - 1;
    end
    return history_count[lo];
  endfunction

  function automatic int keep_pairs(logic [31:0] keep);
    int n = 0;
    for (int i = 0; i < 4; i++) if (keep[8*i +: 8] == 8'hff) n++;
    return n;
  endfunction

  always @(posedge clk) begin
    bit present;
    cycle <= cycle + 1;
    if (!rst_n) begin
      tvalid <= 1'b0;
      beats.delete();
    end else begin
      present = tvalid;
      if (tvalid && tready) begin
        void'(beats.pop_front());
        pairs_accepted += keep_pairs(tkeep);
        beats_accepted++;
        if (first_accept_cycle < 0) first_accept_cycle = cycle;
        last_accept_cycle = cycle;
        history_time.push_back($realtime);
        history_count.push_back(pairs_accepted);
        if (tlast) begin
          queries_ended++;
          last_tlast_time = $realtime;
        end
        present = 0;
      end
      if (first_accept_cycle >= 0 && !tvalid && beats.size() > 0) valid_low_cycles++;
      if (!present && beats.size() > 0 && int'(next_random(rng) % 100) >= gap_percent) begin
        tdata <= beats[0].data;
        tkeep <= beats[0].keep;
        tlast <= beats[0].last;
        present = 1;
      end
      tvalid <= present;
    end
  end

  initial begin
    tvalid = 0;
    tdata = 0;
    tkeep = 0;
    tlast = 0;
    gap_percent = 0;
    rng = 64'h0bad_cafe_1234_5679;
    cycle = 0;
    queries_ended = 0;
    last_tlast_time = 0;
    clear_figures();
  end
endmodule
