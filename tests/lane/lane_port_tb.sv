`timescale 1ns/1ps

localparam int PAIR_MAX      = 8192;
localparam int RECORD_MAX    = 4096;
localparam int BURST_MAX     = 1024;
localparam int REQUEST_MAX   = 80;
localparam int MEMORY_BURSTS = 64;
localparam int QUEUE_DEPTH   = 48;
localparam int ROWS          = 128;

// reference model of one lane and the data the spine sends it
class lane_reference;

  int cycle;
  int query_number;
  int failures;

  bit [63:0] random_state;
  bit [55:0] hash_row [32];

  // query configuration
  bit [15:0] group_base;
  int        threshold;
  int        capacity;

  // stream shape
  int slot_first;
  int slot_span;
  int group_first;
  int group_span;
  int repeat_percent;
  int full_mask_percent;

  bit [55:0] stream_pair [PAIR_MAX];
  int        stream_length;

  // set, counts and spill regions
  bit [55:0] phase_input [PAIR_MAX];
  int        phase_length;
  bit        set_used [512];
  bit [55:0] set_pair [512];
  int        count [256];
  bit [55:0] region_record [16][RECORD_MAX];
  int        region_length [16];
  int        region_stored [16];
  bit        overflow;
  bit        partition_full;
  bit        lost;
  int        phases;

  // bursts in the order each region offers them
  bit [55:0] expect_pair [BURST_MAX][16];
  bit [15:0] expect_valid [BURST_MAX];
  int        expect_number [BURST_MAX];
  int        expect_source [BURST_MAX];
  int        expect_total;
  int        region_burst [16][BURST_MAX];
  int        region_expected [16];
  int        region_granted [16];

  int        request_region [REQUEST_MAX];
  int        request_bursts [REQUEST_MAX];
  int        request_source [REQUEST_MAX];
  int        request_total;

  // tags as the specification advances them
  int        tag;
  int        generation;

  // input beats and the spill memory
  bit [3:0]  feed_mask [PAIR_MAX];
  bit [55:0] feed_pair [PAIR_MAX][4];
  bit        feed_end [PAIR_MAX];
  int        feed_length;
  bit [63:0] memory [16][MEMORY_BURSTS][16];
  bit [63:0] capture [16];

  bit [55:0] saved_pair [PAIR_MAX];
  int        saved_length;
  bit [55:0] heavy_pair [PAIR_MAX];
  int        heavy_length;

  function new(int seed);
    hash_row = '{
      56'hce0113e509323a, 56'h78f63fb904c228, 56'h48d0d03e29b915, 56'h73fe98c7b88ad4,
      56'h1176c29c4c8c1f, 56'h0a250fdbb02f1d, 56'hadc010591b5abf, 56'h2fdf299d4d1cd0,
      56'ha406e7c13e56c8, 56'hfc6f7e9f25b400, 56'hf8f36680ba5e1e, 56'hf36dcbffb9f3f8,
      56'ha1152bcd424af1, 56'h5020a5f07536b3, 56'hf9bc7aea16439d, 56'hc53015eacfec3b,
      56'hc088e8b81257a2, 56'h5529c17eb88c61, 56'h06f679e2ed7aa2, 56'hc4dfb1e0a25326,
      56'h7fa3f649a7171b, 56'hb1462553064afb, 56'h3b87e8fde83f22, 56'h07b3cd207fde75,
      56'h2cf697cd7aab36, 56'h4e1b53137461d3, 56'h86b5277668dd37, 56'h64ad578c70d3d7,
      56'he5387c2939de25, 56'hcfd1b9fb56b87d, 56'h8f984a29fd49ef, 56'heb86156f2b88e8
    };
    random_state = 64'h9e37_79b9_7f4a_7c15 ^ (64'(seed) * 64'h2545_f491_4f6c_dd1d);
    cycle = 0;
    query_number = 0;
    failures = 0;
    group_base = '0;
    threshold = 0;
    capacity = 0;
    stream_length = 0;
    saved_length = 0;
    heavy_length = 0;
    feed_length = 0;
    tag = 0;
    generation = 0;
    shape(0, 512, 0, 256, 0);
    full_mask_percent = 50;
    clear_query();
    for (int r = 0; r < 16; r++) begin
      for (int b = 0; b < MEMORY_BURSTS; b++) begin
        for (int i = 0; i < 16; i++) begin
          memory[r][b][i] = '0;
        end
      end
    end
  endfunction

  function bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function int random_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random32() >> 1) % limit;
  endfunction

  function bit [31:0] pair_hash(bit [55:0] pair);
    bit [31:0] hash;
    for (int i = 0; i < 32; i++) begin
      hash[i] = ^(pair & hash_row[i]);
    end
    return hash;
  endfunction

  function void fail(string message);
    $display("BENCH FAIL %s (query %0d, cycle %0d)", message, query_number, cycle);
    failures++;
    if (failures >= 8) begin
      $finish;
    end
  endfunction

  function int next_tag(int value);
    return (value == 255) ? 1 : value + 1;
  endfunction

  function void clear_query();
    for (int g = 0; g < 256; g++) begin
      count[g] = 0;
    end
    overflow = 1'b0;
    partition_full = 1'b0;
    lost = 1'b0;
    expect_total = 0;
    request_total = 0;
    phases = 0;
    for (int r = 0; r < 16; r++) begin
      region_length[r] = 0;
      region_stored[r] = 0;
      region_expected[r] = 0;
      region_granted[r] = 0;
    end
  endfunction

  function void spill_record(int region, bit [55:0] pair);
    if (region_length[region] >= RECORD_MAX) begin
      fail($sformatf("model: region %0d holds more than %0d records", region, RECORD_MAX));
      return;
    end
    region_record[region][region_length[region]] = pair;
    region_length[region]++;
  endfunction

  // one phase into an empty set, returning whether the set overflowed
  function bit run_phase(int level);
    int        occupancy;
    bit        overflowed;
    bit [55:0] pair;
    bit [31:0] hash;
    bit        found;
    int        free_slot;
    int        slot;
    occupancy = 0;
    overflowed = 1'b0;
    for (int s = 0; s < 512; s++) begin
      set_used[s] = 1'b0;
    end
    for (int n = 0; n < phase_length; n++) begin
      pair = phase_input[n];
      hash = pair_hash(pair);
      found = 1'b0;
      free_slot = -1;
      for (int k = 0; k < 4; k++) begin
        slot = (int'(hash[8:0]) + k) % 512;
        if (set_used[slot] && set_pair[slot] == pair) begin
          found = 1'b1;
        end
        if (!set_used[slot] && free_slot < 0) begin
          free_slot = slot;
        end
      end
      if (!found) begin
        if (!overflowed && free_slot >= 0 && (threshold == 0 || occupancy < threshold)) begin
          set_used[free_slot] = 1'b1;
          set_pair[free_slot] = pair;
          occupancy++;
          count[pair[39:32]]++;
        end else begin
          overflowed = 1'b1;
          if (level == 0) begin
            spill_record(int'(hash[11:9]), pair);
          end else if (level == 1) begin
            spill_record(8 + int'(hash[14:12]), pair);
          end else begin
            lost = 1'b1;
          end
        end
      end
    end
    return overflowed;
  endfunction

  // bursts of 16 records, dropping those past the region's capacity
  function void cut_bursts(int first, int last, int source);
    int bursts;
    int entry;
    for (int r = first; r <= last; r++) begin
      bursts = (region_length[r] + 15) / 16;
      region_stored[r] = 0;
      for (int b = 0; b < bursts; b++) begin
        if (b >= (1 << capacity)) begin
          partition_full = 1'b1;
        end else if (expect_total >= BURST_MAX) begin
          fail("model: too many bursts in one query");
        end else begin
          entry = expect_total;
          expect_total++;
          expect_number[entry] = b;
          expect_source[entry] = source;
          expect_valid[entry] = '0;
          for (int i = 0; i < 16; i++) begin
            if (16 * b + i < region_length[r]) begin
              expect_valid[entry][i] = 1'b1;
              expect_pair[entry][i] = region_record[r][16 * b + i];
            end else begin
              expect_pair[entry][i] = '0;
            end
          end
          region_burst[r][region_expected[r]] = entry;
          region_expected[r]++;
          region_stored[r]++;
        end
      end
    end
  endfunction

  function void load_region(int region);
    phase_length = region_length[region];
    if (phase_length > 16 * region_stored[region]) begin
      phase_length = 16 * region_stored[region];
    end
    for (int n = 0; n < phase_length; n++) begin
      phase_input[n] = region_record[region][n];
    end
  endfunction

  function void add_request(int region, int source);
    if (request_total >= REQUEST_MAX) begin
      fail("model: too many replays in one query");
      return;
    end
    request_region[request_total] = region;
    request_bursts[request_total] = region_stored[region];
    request_source[request_total] = source;
    request_total++;
  endfunction

  // the resident phase, then the level-1 partitions in order, each followed by its level-2 partitions
  function void query();
    int source;
    clear_query();
    phase_length = stream_length;
    for (int n = 0; n < stream_length; n++) begin
      phase_input[n] = stream_pair[n];
    end
    phases = 1;
    if (!run_phase(0)) begin
      return;
    end

    overflow = 1'b1;
    cut_bursts(0, 7, 0);
    for (int r = 0; r < 8; r++) begin
      if (region_stored[r] == 0) begin
        continue;
      end
      add_request(r, 0);
      source = phases;
      phases++;
      load_region(r);
      for (int q = 8; q < 16; q++) begin
        region_length[q] = 0;
      end
      if (run_phase(1)) begin
        cut_bursts(8, 15, source);
        for (int q = 8; q < 16; q++) begin
          if (region_stored[q] == 0) begin
            continue;
          end
          add_request(q, source);
          phases++;
          load_region(q);
          void'(run_phase(2));
        end
      end
    end
  endfunction

  function void shape(int new_slot_first, int new_slot_span, int new_group_first, int new_group_span,
                      int new_repeat_percent);
    slot_first = new_slot_first;
    slot_span = new_slot_span;
    group_first = new_group_first;
    group_span = new_group_span;
    repeat_percent = new_repeat_percent;
  endfunction

  function bit [55:0] new_pair();
    bit [55:0] pair;
    bit [31:0] hash;
    int        group;
    forever begin
      group = (group_first + random_below(group_span)) % 256;
      pair = {group_base, 8'(group), random32()};
      hash = pair_hash(pair);
      if ((int'(hash[8:0]) - slot_first + 512) % 512 < slot_span) begin
        return pair;
      end
    end
  endfunction

  // a repeat is mostly one of the last few pairs, so that copies meet inside the probe pipeline
  function void make_stream(int length);
    int back;
    stream_length = 0;
    for (int n = 0; n < length; n++) begin
      if (n > 0 && random_below(100) < repeat_percent) begin
        back = (random_below(2) == 0) ? 1 + random_below(5) : 1 + random_below(n);
        if (back > n) begin
          back = n;
        end
        stream_pair[n] = stream_pair[n - back];
      end else begin
        stream_pair[n] = new_pair();
      end
      stream_length++;
    end
  endfunction

  function void feed_end_marker();
    if (feed_length > 0 && random_below(2) == 0) begin
      feed_end[feed_length - 1] = 1'b1;
    end else begin
      feed_mask[feed_length] = '0;
      feed_end[feed_length] = 1'b1;
      feed_length++;
    end
  endfunction

  function void feed_from_stream();
    int       taken;
    bit [3:0] mask;
    taken = 0;
    feed_length = 0;
    while (taken < stream_length) begin
      mask = (random_below(100) < full_mask_percent) ? 4'hf : 4'(random32());
      for (int i = 0; i < 4; i++) begin
        if (mask[i] && taken < stream_length) begin
          feed_pair[feed_length][i] = stream_pair[taken];
          taken++;
        end else begin
          mask[i] = 1'b0;
        end
      end
      if (mask != 4'd0) begin
        feed_mask[feed_length] = mask;
        feed_end[feed_length] = 1'b0;
        feed_length++;
      end
    end
    feed_end_marker();
  endfunction

  // a replay passes the valid records of each stored burst in burst, beat and slot order, under the query's base
  function void feed_from_memory(int region, int bursts);
    bit [63:0] record;
    bit [3:0]  mask;
    feed_length = 0;
    for (int b = 0; b < bursts && b < MEMORY_BURSTS; b++) begin
      for (int beat = 0; beat < 4; beat++) begin
        mask = '0;
        for (int i = 0; i < 4; i++) begin
          record = memory[region][b][4 * beat + i];
          mask[i] = record[56];
          feed_pair[feed_length][i] = {group_base, record[39:0]};
        end
        if (mask != 4'd0) begin
          feed_mask[feed_length] = mask;
          feed_end[feed_length] = 1'b0;
          feed_length++;
        end
      end
    end
    feed_end_marker();
  endfunction

  // a captured burst against its own hash and against the model
  function void check_burst(int region, int number, int entry);
    bit [63:0] record;
    bit [31:0] hash;
    for (int i = 0; i < 16; i++) begin
      record = capture[i];
      hash = pair_hash(record[55:0]);
      if (record[63:57] != 7'd0) begin
        fail($sformatf("region %0d burst %0d record %0d: bits 63:57 are %h", region, number, i, record[63:57]));
      end
      if (record[56] && record[55:40] != group_base) begin
        fail($sformatf("region %0d burst %0d record %0d: group base %h, query's %h", region, number, i,
                       record[55:40], group_base));
      end
      if (record[56] && region < 8 && int'(hash[11:9]) != region) begin
        fail($sformatf("region %0d burst %0d record %0d: pair %h hashes to level-1 partition %0d", region, number,
                       i, record[55:0], hash[11:9]));
      end
      if (record[56] && region >= 8 && int'(hash[14:12]) != region - 8) begin
        fail($sformatf("region %0d burst %0d record %0d: pair %h hashes to level-2 partition %0d", region, number,
                       i, record[55:0], hash[14:12]));
      end
      if (entry >= 0) begin
        if (record[56] != expect_valid[entry][i]) begin
          fail($sformatf("region %0d burst %0d record %0d: valid %0d, expected %0d", region, number, i, record[56],
                         expect_valid[entry][i]));
        end else if (record[56] && record[55:0] != expect_pair[entry][i]) begin
          fail($sformatf("region %0d burst %0d record %0d: pair %h, expected %h", region, number, i, record[55:0],
                         expect_pair[entry][i]));
        end
      end
      if (number < MEMORY_BURSTS) begin
        memory[region][number][i] = record;
      end
    end
  endfunction

  function void save_region(int region);
    load_region(region);
    saved_length = phase_length;
    for (int n = 0; n < phase_length; n++) begin
      saved_pair[n] = phase_input[n];
    end
  endfunction

  function void restore_saved();
    stream_length = saved_length;
    for (int n = 0; n < saved_length; n++) begin
      stream_pair[n] = saved_pair[n];
    end
  endfunction

  function void save_heavy();
    heavy_length = stream_length;
    for (int n = 0; n < stream_length; n++) begin
      heavy_pair[n] = stream_pair[n];
    end
  endfunction

  function void restore_heavy();
    stream_length = heavy_length;
    for (int n = 0; n < heavy_length; n++) begin
      stream_pair[n] = heavy_pair[n];
    end
  endfunction

endclass

module lane_port_tb;

  real  period_ns = 1.111;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // spine side
  logic [3:0]   pair_mask = '0;
  logic [223:0] pair_data = '0;
  logic [35:0]  pair_slot = '0;
  logic [23:0]  pair_part = '0;
  logic         pair_end = 1'b0;
  logic         ctl_start = 1'b0;
  logic [9:0]   ctl_threshold = '0;
  logic [3:0]   ctl_capacity = '0;
  logic         ctl_spill_grant = 1'b0;
  logic         ctl_replay_ack = 1'b0;
  logic         ctl_error = 1'b0;
  logic         ctl_drain = 1'b0;

  wire          credit_return;
  wire          spill_req;
  wire [3:0]    spill_region;
  wire [14:0]   spill_burst;
  wire          spill_valid;
  wire          spill_last;
  wire [255:0]  spill_data;
  wire          stat_replay_req;
  wire [3:0]    stat_replay_region;
  wire [15:0]   stat_replay_bursts;
  wire          stat_ready;
  wire          stat_done;
  wire          stat_overflow;
  wire          stat_incomplete;
  wire          stat_partition_full;
  wire          stat_level2_overflow;
  wire          count_valid;
  wire [32:0]   count_even;
  wire [32:0]   count_odd;
  wire [7:0]    scan_out;

  agg_lane dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .scan_in              (8'd0),
    .scan_out             (scan_out),
    .pair_mask            (pair_mask),
    .pair_data            (pair_data),
    .pair_slot            (pair_slot),
    .pair_part            (pair_part),
    .pair_end             (pair_end),
    .credit_return        (credit_return),
    .ctl_start            (ctl_start),
    .ctl_threshold        (ctl_threshold),
    .ctl_capacity         (ctl_capacity),
    .ctl_spill_grant      (ctl_spill_grant),
    .ctl_replay_ack       (ctl_replay_ack),
    .ctl_error            (ctl_error),
    .ctl_drain            (ctl_drain),
    .spill_req            (spill_req),
    .spill_region         (spill_region),
    .spill_burst          (spill_burst),
    .spill_valid          (spill_valid),
    .spill_last           (spill_last),
    .spill_data           (spill_data),
    .stat_replay_req      (stat_replay_req),
    .stat_replay_region   (stat_replay_region),
    .stat_replay_bursts   (stat_replay_bursts),
    .stat_ready           (stat_ready),
    .stat_done            (stat_done),
    .stat_overflow        (stat_overflow),
    .stat_incomplete      (stat_incomplete),
    .stat_partition_full  (stat_partition_full),
    .stat_level2_overflow (stat_level2_overflow),
    .count_valid          (count_valid),
    .count_even           (count_even),
    .count_odd            (count_odd)
  );

  string         test_name = "levels";
  int            seed = 1;
  lane_reference model;

  int cycle = 0;
  int cycle_limit = 400000;

  // requests from the test sequence, taken by the spine at the next edge
  bit start_request = 1'b0;
  int start_threshold = 0;
  int start_capacity = 0;
  int error_delay = -1;

  // spine state
  bit in_reset = 1'b1;
  bit lane_fresh = 1'b1;
  bit ready_seen = 1'b0;
  bit query_open = 1'b0;
  bit config_free = 1'b1;
  int start_cycle = 0;
  int error_cycle = -1;
  bit error_sent = 1'b0;

  bit feed_active = 1'b0;
  int feed_index = 0;
  int feed_idle_percent = 0;
  int credits = QUEUE_DEPTH;

  int grant_delay_max = 4;
  bit offer_open = 1'b0;
  int offer_region = 0;
  int offer_number = 0;
  int offer_entry = -1;
  int grant_wait = 0;
  bit burst_open = 1'b0;
  int burst_region = 0;
  int burst_number = 0;
  int burst_entry = -1;
  int grant_cycle = 0;
  int spill_quiet_until = 0;
  int beat_count = 0;
  int spill_latency = -1;
  int bursts_received = 0;

  int ack_delay_max = 4;
  bit request_open = 1'b0;
  int request_index = 0;
  int ack_wait = 0;
  int replay_quiet_until = 0;
  bit replay_pending = 1'b0;
  int replay_wait = 0;
  int replay_region = 0;
  int replay_bursts = 0;

  int drain_left = 0;
  int drain_gap_percent = 0;
  int drain_issued = 0;
  int drain_received = 0;
  int drain_step_cycle [ROWS];
  int drain_latency = -1;

  function automatic bit model_incomplete();
    return error_sent | model.partition_full | model.lost;
  endfunction

  function automatic bit status_matches();
    return stat_overflow == model.overflow && stat_partition_full == model.partition_full
           && stat_level2_overflow == model.lost && stat_incomplete == model_incomplete();
  endfunction

  // spine: outputs are read as they stood before the edge, inputs change after it
  always @(posedge clk) begin : spine
    bit [3:0]   mask_next;
    bit [223:0] data_next;
    bit [35:0]  slot_next;
    bit [23:0]  part_next;
    bit         end_next;
    bit         grant_next;
    bit         ack_next;
    bit         drain_next;
    bit         error_next;
    bit [55:0]  pair;
    bit [31:0]  hash;
    int         need;
    int         latency;
    int         row;
    int         region;
    bit [32:0]  even_expected;
    bit [32:0]  odd_expected;

    cycle = cycle + 1;
    model.cycle = cycle;
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL watchdog: %0d cycles", cycle);
      $finish;
    end

    // idle slots carry unrelated data
    for (int i = 0; i < 7; i++) begin
      data_next[32 * i +: 32] = model.random32();
    end
    slot_next = {model.random32(), 4'(model.random32())};
    part_next = 24'(model.random32());
    mask_next = '0;
    end_next = 1'b0;
    grant_next = 1'b0;
    ack_next = 1'b0;
    drain_next = 1'b0;
    error_next = 1'b0;

    if (in_reset) begin
      ready_seen = 1'b0;
      feed_active = 1'b0;
      credits = QUEUE_DEPTH;
      offer_open = 1'b0;
      burst_open = 1'b0;
      request_open = 1'b0;
      replay_pending = 1'b0;
      drain_left = 0;
      drain_issued = 0;
      drain_received = 0;
      query_open = 1'b0;
      start_request = 1'b0;
      error_cycle = -1;
    end else begin
      // ready stays set from the end of the table clear, also while a tag wrap clears the tables
      if (stat_ready) begin
        ready_seen = 1'b1;
      end else if (ready_seen) begin
        model.fail("stat_ready fell outside a reset");
      end

      if (credit_return) begin
        credits++;
        if (credits > QUEUE_DEPTH) begin
          model.fail("credit_return with no queue entry taken");
          credits = QUEUE_DEPTH;
        end
      end

      // beats of the granted burst
      if (spill_valid) begin
        if (!burst_open) begin
          model.fail("spill_valid with no granted burst");
        end else begin
          if (beat_count == 0) begin
            latency = cycle - grant_cycle;
            if (spill_latency < 0) begin
              spill_latency = latency;
            end else if (latency != spill_latency) begin
              model.fail($sformatf("first beat %0d cycles after the grant, earlier %0d", latency, spill_latency));
            end
          end
          for (int i = 0; i < 4; i++) begin
            model.capture[4 * beat_count + i] = spill_data[64 * i +: 64];
          end
          beat_count++;
          if (spill_last != (beat_count == 4)) begin
            model.fail($sformatf("spill_last is %0d on beat %0d", spill_last, beat_count));
          end
          if (beat_count == 4) begin
            model.check_burst(burst_region, burst_number, burst_entry);
            bursts_received++;
            burst_open = 1'b0;
          end
        end
      end else begin
        if (spill_last) begin
          model.fail("spill_last without spill_valid");
        end
        if (burst_open && beat_count > 0) begin
          model.fail("gap between the beats of a burst");
          burst_open = 1'b0;
        end else if (burst_open && cycle - grant_cycle > 64) begin
          model.fail("no beat 64 cycles after the grant");
          burst_open = 1'b0;
        end
      end

      // spill offers, whose request is still high at the port in the cycle after the grant
      if (cycle > spill_quiet_until) begin
        if (burst_open) begin
          if (spill_req) begin
            model.fail("spill_req before the last beat of the granted burst");
          end
        end else if (spill_req) begin
          if (!offer_open) begin
            offer_open = 1'b1;
            offer_region = int'(spill_region);
            offer_number = int'(spill_burst);
            offer_entry = -1;
            grant_wait = model.random_below(grant_delay_max + 1);
            if (!query_open) begin
              model.fail("spill_req outside a query");
            end else if (model.region_granted[offer_region] >= model.region_expected[offer_region]) begin
              model.fail($sformatf("burst %0d of region %0d offered, none expected", offer_number, offer_region));
            end else begin
              offer_entry = model.region_burst[offer_region][model.region_granted[offer_region]];
              if (model.expect_number[offer_entry] != offer_number) begin
                model.fail($sformatf("region %0d offers burst %0d, expected %0d", offer_region, offer_number,
                                     model.expect_number[offer_entry]));
              end
            end
          end else if (int'(spill_region) != offer_region || int'(spill_burst) != offer_number) begin
            model.fail("spill_region or spill_burst changed before the grant");
          end
          if (grant_wait == 0) begin
            grant_next = 1'b1;
            offer_open = 1'b0;
            burst_open = 1'b1;
            burst_region = offer_region;
            burst_number = offer_number;
            burst_entry = offer_entry;
            beat_count = 0;
            grant_cycle = cycle;
            spill_quiet_until = cycle + 2;
            if (offer_entry >= 0) begin
              model.region_granted[offer_region]++;
            end
          end else begin
            grant_wait--;
          end
        end else if (offer_open) begin
          model.fail("spill_req fell before its grant");
          offer_open = 1'b0;
        end
      end

      // replay requests, in the model's order
      if (cycle > replay_quiet_until) begin
        if (stat_replay_req) begin
          if (!request_open) begin
            request_open = 1'b1;
            ack_wait = model.random_below(ack_delay_max + 1);
            replay_region = int'(stat_replay_region);
            replay_bursts = int'(stat_replay_bursts);
            if (!query_open) begin
              model.fail("replay request outside a query");
            end else if (feed_active || replay_pending) begin
              model.fail("replay request before the end of the current input");
            end else if (credits != QUEUE_DEPTH) begin
              model.fail($sformatf("replay request with %0d queue entries not returned", QUEUE_DEPTH - credits));
            end else if (request_index >= model.request_total) begin
              model.fail($sformatf("replay of region %0d requested, none expected", replay_region));
            end else begin
              region = model.request_region[request_index];
              if (replay_region != region || replay_bursts != model.request_bursts[request_index]) begin
                model.fail($sformatf("replay of region %0d with %0d bursts, expected region %0d with %0d",
                                     replay_region, replay_bursts, region, model.request_bursts[request_index]));
              end
              if (model.region_granted[region] < model.region_expected[region]
                  && model.expect_source[model.region_burst[region][model.region_granted[region]]]
                     <= model.request_source[request_index]) begin
                model.fail($sformatf("replay of region %0d before all its bursts were granted", region));
              end
              request_index++;
            end
          end else if (int'(stat_replay_region) != replay_region || int'(stat_replay_bursts) != replay_bursts) begin
            model.fail("stat_replay_region or stat_replay_bursts changed before the acknowledge");
          end
          if (ack_wait == 0) begin
            ack_next = 1'b1;
            request_open = 1'b0;
            replay_quiet_until = cycle + 2;
            replay_pending = 1'b1;
            replay_wait = 1 + model.random_below(8);
            if (replay_bursts > MEMORY_BURSTS) begin
              model.fail($sformatf("replay of %0d bursts, more than the bench memory holds", replay_bursts));
            end
          end else begin
            ack_wait--;
          end
        end else if (request_open) begin
          model.fail("stat_replay_req fell before its acknowledge");
          request_open = 1'b0;
        end
      end

      // read data come after the acknowledge, once every write of the region has landed
      if (replay_pending && !burst_open) begin
        if (replay_wait > 0) begin
          replay_wait--;
        end else begin
          replay_pending = 1'b0;
          model.feed_from_memory(replay_region, replay_bursts);
          feed_index = 0;
          feed_active = 1'b1;
        end
      end

      // input beats, one credit a pair
      if (feed_active && model.random_below(100) >= feed_idle_percent) begin
        need = $countones(model.feed_mask[feed_index]);
        if (credits >= need) begin
          credits -= need;
          mask_next = model.feed_mask[feed_index];
          end_next = model.feed_end[feed_index];
          for (int i = 0; i < 4; i++) begin
            if (mask_next[i]) begin
              pair = model.feed_pair[feed_index][i];
              hash = model.pair_hash(pair);
              data_next[56 * i +: 56] = pair;
              slot_next[9 * i +: 9] = hash[8:0];
              part_next[6 * i +: 6] = {hash[14:12], hash[11:9]};
            end
          end
          feed_index++;
          if (feed_index >= model.feed_length) begin
            feed_active = 1'b0;
          end
        end
      end

      // drain steps and rows
      if (drain_left > 0 && model.random_below(100) >= drain_gap_percent) begin
        drain_next = 1'b1;
        drain_step_cycle[drain_issued % ROWS] = cycle;
        drain_issued++;
        drain_left--;
      end
      if (count_valid) begin
        if (drain_received >= drain_issued) begin
          model.fail("count_valid with no drain step");
        end else begin
          latency = cycle - drain_step_cycle[drain_received % ROWS];
          if (drain_latency < 0) begin
            drain_latency = latency;
          end else if (latency != drain_latency) begin
            model.fail($sformatf("drain row %0d after %0d cycles, earlier %0d", drain_received, latency,
                                 drain_latency));
          end
          row = drain_received % ROWS;
          even_expected = {model.count[2 * row] != 0, 32'(model.count[2 * row])};
          odd_expected = {model.count[2 * row + 1] != 0, 32'(model.count[2 * row + 1])};
          if (count_even != even_expected || count_odd != odd_expected) begin
            model.fail($sformatf("drain row %0d: even %h odd %h, expected %h %h", row, count_even, count_odd,
                                 even_expected, odd_expected));
          end
          drain_received++;
        end
      end

      // an error response comes only while the lane has input or a replay ahead of it
      if (error_cycle >= 0 && cycle >= error_cycle && query_open
          && (feed_active || replay_pending || request_open)) begin
        error_next = 1'b1;
        error_sent = 1'b1;
        error_cycle = -1;
      end

      // status, which a start clears in the third cycle after it is driven
      if (query_open && cycle == start_cycle + 3) begin
        if (stat_done || stat_overflow || stat_incomplete || stat_partition_full || stat_level2_overflow) begin
          model.fail("status not cleared by ctl_start");
        end
      end
      if (query_open && cycle > start_cycle + 3) begin
        if (stat_overflow && !model.overflow) begin
          model.fail("stat_overflow without a resident overflow");
        end
        if (stat_partition_full && !model.partition_full) begin
          model.fail("stat_partition_full with no region full");
        end
        if (stat_level2_overflow && !model.lost) begin
          model.fail("stat_level2_overflow with no pair lost");
        end
        if (stat_incomplete && !model_incomplete()) begin
          model.fail("stat_incomplete with nothing lost");
        end
        if (stat_done) begin
          if (feed_active || replay_pending || request_open) begin
            model.fail("stat_done while an input is open");
          end
          if (request_index != model.request_total) begin
            model.fail($sformatf("stat_done after %0d replays, expected %0d", request_index, model.request_total));
          end
          if (bursts_received != model.expect_total || offer_open || burst_open) begin
            model.fail($sformatf("stat_done after %0d bursts, expected %0d", bursts_received, model.expect_total));
          end
          if (credits != QUEUE_DEPTH) begin
            model.fail($sformatf("stat_done with %0d queue entries not returned", QUEUE_DEPTH - credits));
          end
          if (!status_matches()) begin
            model.fail($sformatf("status (overflow, partition full, level-2 overflow, incomplete) %b, expected %b",
                                 {stat_overflow, stat_partition_full, stat_level2_overflow, stat_incomplete},
                                 {model.overflow, model.partition_full, model.lost, model_incomplete()}));
          end
          query_open = 1'b0;
        end
      end else if (!query_open && !lane_fresh && !start_request) begin
        if (!stat_done || !status_matches()) begin
          model.fail("status changed after stat_done");
        end
      end else if (!query_open && lane_fresh) begin
        if (stat_done || stat_overflow || stat_incomplete || stat_partition_full || stat_level2_overflow) begin
          model.fail("status set before the first query");
        end
      end
      if (!query_open && (spill_req || spill_valid || stat_replay_req)) begin
        model.fail("spill or replay activity outside a query");
      end

      // a start, with the stream from the next cycle on
      if (start_request) begin
        start_request = 1'b0;
        config_free = 1'b0;
        ctl_start <= 1'b1;
        ctl_threshold <= 10'(start_threshold);
        ctl_capacity <= 4'(start_capacity);
        start_cycle = cycle;
        query_open = 1'b1;
        lane_fresh = 1'b0;
        request_index = 0;
        bursts_received = 0;
        drain_issued = 0;
        drain_received = 0;
        error_sent = 1'b0;
        error_cycle = (error_delay >= 0) ? cycle + 1 + error_delay : -1;
        model.feed_from_stream();
        feed_index = 0;
        feed_active = 1'b1;
      end else begin
        ctl_start <= 1'b0;
      end
    end

    pair_mask <= mask_next;
    pair_data <= data_next;
    pair_slot <= slot_next;
    pair_part <= part_next;
    pair_end <= end_next;
    ctl_spill_grant <= grant_next;
    ctl_replay_ack <= ack_next;
    ctl_drain <= drain_next;
    ctl_error <= error_next;
    if (config_free) begin
      ctl_threshold <= 10'(model.random32());
      ctl_capacity <= 4'(model.random32());
    end
  end

  // test sequence, at the falling edge so that it never races the spine
  task automatic reset_lane(int length);
    int released;
    in_reset = 1'b1;
    config_free = 1'b1;
    rst_n = 1'b0;
    repeat (length) begin
      @(negedge clk);
    end
    if (credit_return || spill_req || spill_valid || stat_replay_req || stat_ready || stat_done || stat_overflow
        || stat_incomplete || stat_partition_full || stat_level2_overflow || count_valid) begin
      model.fail("an output is active at the end of the reset");
    end
    rst_n = 1'b1;
    released = cycle;
    in_reset = 1'b0;
    lane_fresh = 1'b1;
    model.tag = 0;
    model.generation = 0;
    model.clear_query();
    error_sent = 1'b0;
    while (!stat_ready) begin
      @(negedge clk);
      if (cycle - released > 200) begin
        $display("BENCH FAIL stat_ready not set 200 cycles after the reset");
        $finish;
      end
    end
    // each of the 128 rows of both tables is written after the release, one row a cycle
    if (cycle - released < 128 || cycle - released > 140) begin
      model.fail($sformatf("stat_ready in cycle %0d after the reset release", cycle - released));
    end
  endtask

  task automatic start_query(int threshold, int capacity, int error_after);
    int waited;
    waited = 0;
    while (!stat_ready || query_open || (!lane_fresh && !stat_done)) begin
      @(negedge clk);
      waited++;
      if (waited > 5000) begin
        $display("BENCH FAIL the lane did not become idle");
        $finish;
      end
    end

    model.threshold = threshold;
    model.capacity = capacity;
    model.query();
    model.tag = model.next_tag(model.tag);
    for (int p = 0; p < model.phases; p++) begin
      model.generation = model.next_tag(model.generation);
    end
    model.query_number++;

    start_threshold = threshold;
    start_capacity = capacity;
    error_delay = error_after;
    start_request = 1'b1;
    while (start_request) begin
      @(negedge clk);
    end
  endtask

  task automatic finish_query(bit drain);
    int waited;
    waited = 0;
    while (query_open) begin
      @(negedge clk);
      waited++;
      if (waited > 100000) begin
        $display("BENCH FAIL query %0d: stat_done not set", model.query_number);
        $finish;
      end
    end
    if (drain) begin
      drain_rows();
    end
    if (model.stream_length != 0) begin
      $display("query %0d: %0d pairs, threshold %0d, capacity %0d, ", model.query_number, model.stream_length,
               model.threshold, model.capacity, "%0d phases, %0d bursts, %0d replays, status %b, %0d rows drained",
               model.phases, bursts_received, request_index,
               {stat_overflow, stat_partition_full, stat_level2_overflow, stat_incomplete}, drain_received);
    end
  endtask

  task automatic drain_rows();
    int waited;
    drain_issued = 0;
    drain_received = 0;
    drain_left = ROWS;
    waited = 0;
    while (drain_received < ROWS) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        $display("BENCH FAIL %0d of %0d drain rows after 2000 cycles", drain_received, ROWS);
        $finish;
      end
    end
    repeat (4) begin
      @(negedge clk);
    end
    config_free = 1'b1;
  endtask

  task automatic run_query(int threshold, int capacity, int length, int error_after, bit drain);
    model.make_stream(length);
    start_query(threshold, capacity, error_after);
    finish_query(drain);
  endtask

  task automatic empty_query();
    model.stream_length = 0;
    start_query(model.threshold, model.capacity, -1);
    finish_query(1'b0);
  endtask

  function automatic void pace(int idle_percent, int full_percent, int grant_max, int ack_max, int drain_gap);
    feed_idle_percent = idle_percent;
    model.full_mask_percent = full_percent;
    grant_delay_max = grant_max;
    ack_delay_max = ack_max;
    drain_gap_percent = drain_gap;
  endfunction

  // spills at both levels, full regions, lost pairs and error responses
  task automatic test_levels();
    drain_rows();

    model.group_base = 16'h3a5c;
    model.shape(0, 512, 0, 256, 20);
    pace(10, 60, 30, 6, 20);
    run_query(24, 6, 900, -1, 1'b1);

    model.group_base = 16'hc0de;
    model.shape(100, 96, 40, 16, 15);
    pace(0, 90, 200, 2, 0);
    run_query(3, 1, 460, 300, 1'b1);

    model.group_base = 16'h0001;
    model.shape(0, 512, 7, 3, 50);
    pace(5, 30, 2, 1, 50);
    run_query(0, 4, 320, 40, 1'b1);

    model.group_base = 16'hffff;
    model.shape(0, 512, 0, 256, 10);
    pace(0, 100, 0, 0, 0);
    run_query(800, 2, 700, -1, 1'b1);

    model.group_base = 16'h5555;
    model.shape(500, 40, 128, 64, 30);
    pace(20, 50, 10, 10, 10);
    run_query(1, 0, 120, -1, 1'b1);
  endtask

  // both tags wrap, at a query start and inside a replay, each time over the pairs that last used the tag
  task automatic test_wrap();
    int region;
    model.group_base = 16'h7e11;
    model.shape(0, 512, 16, 32, 10);
    model.make_stream(500);
    model.save_heavy();
    model.threshold = 20;
    model.capacity = 6;
    model.query();
    if (model.request_total == 0) begin
      model.fail("the heavy query replays nothing");
      return;
    end
    region = model.request_region[0];
    model.save_region(region);

    // generation 1 and query tag 1 take the pairs of the heavy query's first replay
    pace(0, 70, 3, 3, 0);
    model.restore_saved();
    start_query(0, 6, -1);
    finish_query(1'b1);

    // the heavy query's resident phase takes generation 255, so its first replay wraps
    while (model.generation != 254) begin
      empty_query();
    end
    model.restore_heavy();
    start_query(20, 6, -1);
    finish_query(1'b1);

    // the query tag wraps at this start
    while (model.tag != 255) begin
      empty_query();
    end
    model.shape(0, 512, 16, 64, 10);
    run_query(0, 6, 60, -1, 1'b1);

    // the generation wraps at this start
    while (model.generation != 255) begin
      empty_query();
    end
    model.restore_saved();
    start_query(0, 6, -1);
    finish_query(1'b1);
  endtask

  // queries of every shape, with random pacing
  task automatic test_random();
    int thresholds [6];
    thresholds = '{0, 1, 2, 16, 64, 700};
    for (int q = 0; q < 10; q++) begin
      model.group_base = 16'(model.random32());
      model.shape(model.random_below(512), (model.random_below(2) == 0) ? 512 : 16 + model.random_below(120),
                  model.random_below(256), 1 + model.random_below(model.random_below(2) == 0 ? 4 : 256),
                  model.random_below(40));
      pace(model.random_below(30), model.random_below(100),
           (model.random_below(2) == 0) ? model.random_below(4) : model.random_below(150), model.random_below(12),
           model.random_below(40));
      run_query(thresholds[model.random_below(6)] + model.random_below(4), model.random_below(7),
                100 + model.random_below(700), (model.random_below(4) == 0) ? model.random_below(400) : -1,
                model.random_below(3) != 0);
    end
  endtask

  // a reset inside a spilling query, then the pairs of the first query after the earlier reset
  task automatic test_reset();
    int waited;
    model.group_base = 16'h1234;
    model.shape(0, 512, 0, 64, 10);
    pace(5, 50, 4, 4, 0);
    model.make_stream(150);
    model.save_heavy();
    start_query(0, 5, -1);
    finish_query(1'b1);

    model.group_base = 16'h4321;
    model.shape(0, 512, 128, 128, 10);
    pace(0, 80, 60, 4, 0);
    run_query(8, 5, 600, -1, 1'b0);

    // a drain cut short, after which the next drain still starts at row 0
    drain_left = 50;
    repeat (80) begin
      @(negedge clk);
    end

    model.make_stream(600);
    start_query(8, 5, -1);
    waited = 0;
    while (request_index == 0 && waited < 20000) begin
      @(negedge clk);
      waited++;
    end
    repeat (model.random_below(40)) begin
      @(negedge clk);
    end
    reset_lane(16);
    drain_rows();

    model.group_base = 16'h1234;
    model.restore_heavy();
    start_query(0, 5, -1);
    finish_query(1'b1);

    model.shape(0, 512, 128, 128, 10);
    run_query(8, 5, 600, 100, 1'b1);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "levels";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    model = new(seed);

    reset_lane(16);
    case (test_name)
      "levels": test_levels();
      "wrap":   test_wrap();
      "random": test_random();
      "reset":  test_reset();
      default: begin
        $display("BENCH FAIL unknown test %s", test_name);
        $finish;
      end
    endcase
    repeat (8) begin
      @(negedge clk);
    end

    if (model.failures != 0) begin
      $display("BENCH FAIL %0d checks failed", model.failures);
    end else begin
      $display("lane_port_tb %s: %0d queries, %0d cycles", test_name, model.query_number, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
