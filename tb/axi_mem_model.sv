`timescale 1ns/1ps

module axi_mem_model
  import agg_ref_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         awvalid,
  output logic         awready,
  input  logic [7:0]   awid,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,

  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic         wlast,

  output logic         bvalid,
  input  logic         bready,
  output logic [7:0]   bid,
  output logic [1:0]   bresp,

  input  logic         arvalid,
  output logic         arready,
  input  logic [7:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,

  output logic         rvalid,
  input  logic         rready,
  output logic [7:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  typedef struct {
    logic [7:0]  id;
    logic [39:0] addr;
    int          index;
  } write_addr_t;

  typedef struct {
    logic [7:0]  id;
    logic [1:0]  resp;
    longint      due;
  } write_resp_t;

  typedef struct {
    logic [7:0]  id;
    logic [39:0] addr;
    int          beat;
    bit          error;
    longint      due;
  } read_burst_t;

  // settings, written by the bench between queries
  logic [27:0] spill_base;
  int          capacity;
  int          aw_ready_percent;
  int          w_ready_percent;
  int          ar_ready_percent;
  int          r_gap_percent;
  int          b_latency_min;
  int          b_latency_max;
  int          r_latency_min;
  int          r_latency_max;
  int          error_write_burst;
  int          error_read_burst;
  int          aw_hold_cycles;
  bit          r_in_order;
  logic [15:0] group_base;
  longint unsigned rng;

  // per-query figures
  int unsigned write_bursts;
  int unsigned read_bursts;
  int unsigned records_written;
  int unsigned records_read;
  int unsigned write_errors;
  int unsigned read_errors;
  logic [LANES-1:0] error_lanes;
  longint      first_read_cycle;
  longint      last_read_cycle;
  longint      cycle;

  logic [255:0] memory [logic [39:0]];
  bit           written [logic [39:0]];
  write_addr_t  aw_queue [$];
  logic [255:0] w_beats [$];
  int           w_count;
  write_resp_t  b_pending [$];
  read_burst_t  r_pending [$];
  int           r_pending_ids;
  int           r_pending_count [256];
  int           outstanding [128];
  int           reading [128];
  int           stored [128];
  int           read_next [128];
  int           r_current;
  int           aw_hold_left;

  function automatic void defaults();
    aw_ready_percent = 100;
    w_ready_percent = 100;
    ar_ready_percent = 100;
    r_gap_percent = 0;
    b_latency_min = 4;
    b_latency_max = 40;
    r_latency_min = 8;
    r_latency_max = 40;
    error_write_burst = -1;
    error_read_burst = -1;
    aw_hold_cycles = 0;
    r_in_order = 0;
  endfunction

  function automatic void begin_query(logic [27:0] base, int cap, logic [15:0] block);
    spill_base = base;
    capacity = cap;
    group_base = block;
    write_bursts = 0;
    read_bursts = 0;
    records_written = 0;
    records_read = 0;
    write_errors = 0;
    read_errors = 0;
    error_lanes = '0;
    first_read_cycle = -1;
    last_read_cycle = -1;
    written.delete();
    for (int i = 0; i < 128; i++) begin
      stored[i] = 0;
      read_next[i] = 0;
    end
  endfunction

  function automatic int burst_number(logic [7:0] id, logic [39:0] addr);
    return int'((addr - region_start(id)) >> 7);
  endfunction

  function automatic int pick(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'(next_random(rng) % (hi - lo + 1));
  endfunction

  function automatic bit roll(int percent);
    return int'(next_random(rng) % 100) < percent;
  endfunction

  function automatic logic [39:0] region_start(logic [7:0] id);
    return {spill_base, 12'd0} + ((40'(id[6:4]) * 16 + 40'(id[3:0])) << capacity) * 128;
  endfunction

  function automatic void check_address(string kind, logic [7:0] id, logic [39:0] addr,
                                        logic [7:0] len);

    logic [39:0] lo = region_start(id);
    logic [39:0] hi = lo + (40'd128 << capacity);
    if (len != 8'd3)
      report_error($sformatf("%s id %h: len %0d, not 3", kind, id, len));
    if (id[7])
      report_error($sformatf("%s id %h: bit 7 set", kind, id));
    if (addr[6:0] != 7'd0)
      report_error($sformatf("%s id %h: address %h not 128-byte aligned", kind, id, addr));
    if (addr < lo || addr >= hi)
      report_error($sformatf("%s id %h: address %h outside region %h..%h", kind, id, addr, lo, hi - 1));
  endfunction

  function automatic int count_records(logic [255:0] beat);
    int n = 0;
    for (int i = 0; i < 4; i++) if (beat[64*i+56]) n++;
    return n;
  endfunction

  // records must belong to the lane and partition of their burst
  function automatic void check_records(logic [7:0] id, logic [255:0] beat);
    for (int i = 0; i < 4; i++) begin
      logic [63:0] record = beat[64*i +: 64];
      logic [31:0] h;
      if (record[63:57] != 7'd0)
        report_error($sformatf("write id %h: record %h has bits 63:57 set", id, record));
      if (!record[56]) continue;
      h = pair_hash(record[55:0]);
      if (hash_lane(h) != int'(id[6:4]))
        report_error($sformatf("write id %h: record %h belongs to lane %0d", id, record, hash_lane(h)));
      if (!id[3] && h[11:9] != id[2:0])
        report_error($sformatf("write id %h: record %h has level-1 partition %0d", id, record, h[11:9]));
      if (id[3] && h[14:12] != id[2:0])
        report_error($sformatf("write id %h: record %h has level-2 partition %0d", id, record, h[14:12]));
      if (record[55:40] != group_base)
        report_error($sformatf("write id %h: record %h is outside the group block", id, record));
    end
  endfunction

  // garbage sent with an error response; counted pairs would show up as excess
  function automatic logic [255:0] poison();
    logic [255:0] beat;
    for (int i = 0; i < 4; i++)
      beat[64*i +: 64] = {8'h01, group_base, 8'(next_random(rng)), next_random(rng)};
    return beat;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      aw_queue.delete();
      w_beats.delete();
      w_count = 0;
      b_pending.delete();
      r_pending.delete();
      r_pending_ids = 0;
      for (int i = 0; i < 256; i++) r_pending_count[i] = 0;
      r_current = -1;
      for (int i = 0; i < 128; i++) begin
        outstanding[i] = 0;
        reading[i] = 0;
      end
    end else begin
      // write address
      if (awvalid && awready) begin
        write_addr_t entry;
        automatic int b = burst_number(awid, awaddr);
        check_address("write", awid, awaddr, awlen);
        if (reading[awid[6:0]] != 0)
          report_error($sformatf("write id %h address %h issued while a read of its region is unfinished",
                                 awid, awaddr));
        // a level-2 region restarts at burst 0 for the next level-1 replay
        if (awid[3] && b == 0 && stored[awid[6:0]] != 0) stored[awid[6:0]] = 0;
        if (b != stored[awid[6:0]])
          report_error($sformatf("write id %h: burst %0d written, burst %0d expected", awid, b, stored[awid[6:0]]));
        stored[awid[6:0]] = b + 1;
        read_next[awid[6:0]] = 0;
        entry.id = awid;
        entry.addr = awaddr;
        entry.index = int'(write_bursts);
        write_bursts++;
        aw_queue.push_back(entry);
        outstanding[awid[6:0]]++;
      end

      // write data
      if (wvalid && wready) begin
        w_beats.push_back(wdata);
        w_count++;
        if (wlast != (w_count % 4 == 0))
          report_error($sformatf("write data: WLAST %0b on beat %0d of a burst", wlast, (w_count - 1) % 4));
      end

      // join bursts to addresses in order
      while (aw_queue.size() > 0 && w_beats.size() >= 4) begin
        automatic write_addr_t entry = aw_queue.pop_front();
        write_resp_t resp;
        for (int i = 0; i < 4; i++) begin
          automatic logic [255:0] beat = w_beats.pop_front();
          automatic logic [39:0] addr = entry.addr + 40'(32 * i);
          check_records(entry.id, beat);
          memory[addr] = beat;
          written[addr] = 1;
          records_written += count_records(beat);
        end
        resp.id = entry.id;
        resp.resp = (entry.index == error_write_burst) ? 2'b10 : 2'b00;
        if (resp.resp != 2'b00) begin
          write_errors++;
          error_lanes[entry.id[6:4]] = 1'b1;
        end
        resp.due = cycle + longint'(pick(b_latency_min, b_latency_max));
        b_pending.push_back(resp);
      end

      // write response, in order within an ID
      if (bvalid && bready) begin
        outstanding[bid[6:0]]--;
        bvalid <= 1'b0;
      end
      if (!bvalid || bready) begin
        automatic int choices [$];
        foreach (b_pending[i]) begin
          automatic bit oldest = 1;
          for (int j = 0; j < i; j++) if (b_pending[j].id == b_pending[i].id) oldest = 0;
          if (oldest && b_pending[i].due <= cycle) choices.push_back(i);
        end
        if (choices.size() > 0) begin
          automatic int k = choices[pick(0, choices.size() - 1)];
          bvalid <= 1'b1;
          bid <= b_pending[k].id;
          bresp <= b_pending[k].resp;
          b_pending.delete(k);
        end else begin
          bvalid <= 1'b0;
        end
      end

      // read address; the region may have no write in flight
      if (arvalid && arready) begin
        read_burst_t burst;
        check_address("read", arid, araddr, arlen);
        // DR-8
        if (outstanding[arid[6:0]] != 0)
          report_error($sformatf("read id %h address %h issued with %0d writes of its region unanswered",
                                 arid, araddr, outstanding[arid[6:0]]));
        for (int i = 0; i < 4; i++)
          if (!written.exists(araddr + 40'(32 * i)))
            report_error($sformatf("read id %h address %h: burst not written in this query", arid, araddr));
        if (burst_number(arid, araddr) != read_next[arid[6:0]])
          report_error($sformatf("read id %h: burst %0d read, burst %0d expected", arid,
                                 burst_number(arid, araddr), read_next[arid[6:0]]));
        read_next[arid[6:0]] = burst_number(arid, araddr) + 1;
        reading[arid[6:0]]++;
        burst.id = arid;
        burst.addr = araddr;
        burst.beat = 0;
        burst.error = (int'(read_bursts) == error_read_burst);
        burst.due = cycle + longint'(pick(r_latency_min, r_latency_max));
        read_bursts++;
        if (first_read_cycle < 0) first_read_cycle = cycle;
        r_pending.push_back(burst);
        if (r_pending_count[arid] == 0) r_pending_ids++;
        r_pending_count[arid]++;
      end

      // read data, interleaved across IDs
      if (rvalid && rready) begin
        automatic read_burst_t burst = r_pending[r_current];
        if (rresp == 2'b00) records_read += count_records(rdata);
        last_read_cycle = cycle;
        burst.beat++;
        if (burst.beat == 4) begin
          reading[burst.id[6:0]]--;
          r_pending.delete(r_current);
          r_pending_count[burst.id]--;
          if (r_pending_count[burst.id] == 0) r_pending_ids--;
        end
        else r_pending[r_current] = burst;
        rvalid <= 1'b0;
        r_current = -1;
      end

      // The oldest burst of each ID may be sent. A lane's replay can have
      // thousands of bursts waiting, so the scan stops once every waiting
      // ID has been seen.
      if (!rvalid || rready) begin
        automatic int choices [$];
        automatic bit seen [256];
        automatic int ids_seen = 0;
        foreach (seen[i]) seen[i] = 0;
        foreach (r_pending[i]) begin
          if (ids_seen == r_pending_ids) break;
          if (!seen[r_pending[i].id]) begin
            seen[r_pending[i].id] = 1;
            ids_seen++;
            if (r_pending[i].due <= cycle) choices.push_back(i);
          end
        end
        // in order: each burst whole, in the order in which the addresses were accepted
        if (r_in_order) begin
          choices.delete();
          if (r_pending.size() > 0 && r_pending[0].due <= cycle) choices.push_back(0);
        end
        if (choices.size() > 0 && !roll(r_gap_percent)) begin
          automatic int k = r_in_order ? choices[0] : choices[pick(0, choices.size() - 1)];
          automatic read_burst_t burst = r_pending[k];
          automatic logic [39:0] addr = burst.addr + 40'(32 * burst.beat);
          r_current = k;
          rvalid <= 1'b1;
          rid <= burst.id;
          rlast <= (burst.beat == 3);
          if (burst.error) begin
            rresp <= 2'b10;
            rdata <= poison();
            if (burst.beat == 0) begin
              read_errors++;
              error_lanes[burst.id[6:4]] = 1'b1;
            end
          end else begin
            rresp <= 2'b00;
            rdata <= memory.exists(addr) ? memory[addr] : '0;
          end
        end else begin
          rvalid <= 1'b0;
        end
      end

      // an accepted address can hold the channel for a while, so the
      // tile's address queue fills
      if (awvalid && awready) aw_hold_left = aw_hold_cycles;
      else if (aw_hold_left > 0) aw_hold_left--;
      awready <= aw_hold_left == 0 && roll(aw_ready_percent);
      wready <= roll(w_ready_percent);
      arready <= roll(ar_ready_percent);
    end
  end

  // master side must hold requests stable until taken
  logic        aw_held, w_held, ar_held;
  logic [47:0] aw_last;
  logic [255:0] w_last;
  logic        wlast_last;
  logic [47:0] ar_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      if (aw_held && !(awvalid && {awid, awaddr} == aw_last))
        report_error("AW request changed or dropped before AWREADY");
      if (w_held && !(wvalid && wdata == w_last && wlast == wlast_last))
        report_error("W beat changed or dropped before WREADY");
      if (ar_held && !(arvalid && {arid, araddr} == ar_last))
        report_error("AR request changed or dropped before ARREADY");
      aw_held <= awvalid && !awready;
      w_held <= wvalid && !wready;
      ar_held <= arvalid && !arready;
      aw_last <= {awid, awaddr};
      w_last <= wdata;
      wlast_last <= wlast;
      ar_last <= {arid, araddr};
    end
  end

  initial begin
    defaults();
    rng = 64'h1234_5678_9abc_def1;
    cycle = 0;
    w_count = 0;
    r_current = -1;
    r_pending_ids = 0;
    for (int i = 0; i < 256; i++) r_pending_count[i] = 0;
    aw_hold_left = 0;
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid = 0;
    bid = 0;
    bresp = 0;
    rvalid = 0;
    rid = 0;
    rdata = 0;
    rresp = 0;
    rlast = 0;
    aw_held = 0;
    w_held = 0;
    ar_held = 0;
    spill_base = 0;
    capacity = 0;
    group_base = 0;
    for (int i = 0; i < 128; i++) begin
      outstanding[i] = 0;
      reading[i] = 0;
    end
    begin_query(0, 0, 0);
  end

endmodule
