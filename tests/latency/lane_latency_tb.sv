`timescale 1ns/1ps

module lane_latency_tb;

  // +limit=N sets the largest latency allowed, in clk cycles
  int limit;

  initial begin
    if (!$value$plusargs("limit=%d", limit)) begin
      limit = 9;
    end
  end

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.5 clk = ~clk;

  logic [3:0]   pair_mask = '0;
  logic [223:0] pair_data = '0;
  logic [35:0]  pair_slot = '0;
  logic [23:0]  pair_part = '0;
  logic         pair_end = 1'b0;
  logic         ctl_start = 1'b0;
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
    .ctl_threshold        (10'd0),
    .ctl_capacity         (4'd4),
    .ctl_spill_grant      (1'b0),
    .ctl_replay_ack       (1'b0),
    .ctl_error            (1'b0),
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

  // edges since reset
  longint edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // a pair counts from the edge that starts the cycle in which it stands at the port to the edge at which the
  // counter bank takes its write
  typedef struct {
    string      scenario;
    logic [7:0] group;
    int         count;
    longint     start;
    bit         judged;
  } pending_t;

  pending_t   expected_writes[$];
  int         group_counts[int];
  int         worst = 0;
  int         measured = 0;
  int         queued_worst = 0;
  int         failures = 0;
  int         scenario_worst[string];
  string      scenario_order[$];
  bit         scenario_seen[string];

  // counter writes, seen at the counter bank's write enables, with the table clears left out
  wire       counter_write = |dut.u_counter.write_enable && !dut.u_counter.clear_active;
  wire [7:0] counter_group = dut.u_counter.k_group;
  wire [31:0] counter_value = dut.u_counter.k_count;

  always @(posedge clk) begin
    if (rst_n && counter_write) begin
      pending_t item;
      int       latency;
      if (expected_writes.size() == 0) begin
        $display("FAIL  counter write of group slot %0d with no pair expected", counter_group);
        failures++;
      end else begin
        item = expected_writes.pop_front();
        latency = int'(edge_count - item.start);
        if (counter_group != item.group || counter_value != item.count) begin
          $display("FAIL  %s: counter write of slot %0d count %0d, expected slot %0d count %0d",
                   item.scenario, counter_group, counter_value, item.group, item.count);
          failures++;
        end
        if (!item.judged && latency > queued_worst) begin
          queued_worst = latency;
        end
        if (item.judged) begin
          measured++;
          if (latency > worst) begin
            worst = latency;
          end
          if (!scenario_worst.exists(item.scenario) || latency > scenario_worst[item.scenario]) begin
            scenario_worst[item.scenario] = latency;
          end
          if (latency > limit) begin
            $display("FAIL  %s: group slot %0d written %0d cycles after the pair reached the port, limit %0d",
                     item.scenario, item.group, latency, limit);
            failures++;
          end
        end
      end
    end
  end

  // pair as {group, value}, the group's low byte being its slot
  function automatic logic [55:0] make_pair(logic [23:0] group, logic [31:0] value);
    return {group, value};
  endfunction

  // one beat at the port
  logic [3:0] port_fresh = '0;
  string      port_scenario = "";

  task automatic present(input string scenario, input logic [55:0] pairs[4], input logic [8:0] slots[4],
                         input logic [3:0] mask, input bit fresh[4]);
    pair_mask <= mask;
    port_scenario <= scenario;
    for (int i = 0; i < 4; i++) begin
      pair_data[56*i +: 56] <= pairs[i];
      pair_slot[9*i +: 9] <= slots[i];
      pair_part[6*i +: 6] <= {3'd0, 3'(i)};
      port_fresh[i] <= fresh[i];
    end
    if (!scenario_seen.exists(scenario)) begin
      scenario_seen[scenario] = 1'b1;
      scenario_order.push_back(scenario);
    end
    @(posedge clk);
    pair_mask <= '0;
  endtask

  // pairs taken at the port, sampled at the same edges as the lane samples them. A pair that is not fresh repeats
  // an earlier one and must not be counted again.
  always @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (rst_n && pair_mask[i] && port_fresh[i]) begin
        pending_t item;
        int group;
        group = int'(pair_data[56*i+32 +: 8]);
        group_counts[group] = group_counts.exists(group) ? group_counts[group] + 1 : 1;
        item.scenario = port_scenario;
        item.group = 8'(group);
        item.count = group_counts[group];
        item.start = edge_count - 1;
        // only the first pair of a beat finds the queue empty
        item.judged = (pair_mask & ((4'd1 << i) - 4'd1)) == 4'd0;
        expected_writes.push_back(item);
      end
    end
  end

  // one pair in broadcast slot `position`
  task automatic present_one(input string scenario, input logic [55:0] pair, input logic [8:0] slot,
                             input int position, input bit fresh);
    logic [55:0] pairs[4];
    logic [8:0]  slots[4];
    bit          flags[4];
    for (int i = 0; i < 4; i++) begin
      pairs[i] = pair;
      slots[i] = slot;
      flags[i] = fresh;
    end
    present(scenario, pairs, slots, 4'd1 << position, flags);
  endtask

  task automatic wait_empty();
    int guard = 0;
    @(posedge clk);
    while (expected_writes.size() != 0 || |dut.mask_in || !dut.queue_empty || !dut.pipe_empty) begin
      @(posedge clk);
      guard++;
      if (guard > 200) begin
        $display("FAIL  the lane did not empty within 200 cycles");
        failures++;
        break;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  logic [8:0] next_slot = 9'd5;

  function automatic logic [8:0] fresh_slot();
    next_slot = next_slot + 9'd37;
    return next_slot;
  endfunction

  initial begin
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    // the lane clears both tables after reset
    begin
      int guard = 0;
      while (!stat_ready) begin
        @(posedge clk);
        guard++;
        if (guard > 1000) begin
          $fatal(1, "FAIL  the lane was not ready 1000 cycles after reset");
        end
      end
    end
    ctl_start <= 1'b1;
    @(posedge clk);
    ctl_start <= 1'b0;
    repeat (4) @(posedge clk);

    // single pairs, each into an empty lane, in every broadcast slot
    for (int n = 0; n < 16; n++) begin
      present_one("single", make_pair(24'h000100 + 24'(n), 32'h1000 + 32'(n)), fresh_slot(), n % 4, 1'b1);
      wait_empty();
    end

    // back to back, one pair a cycle, all of one group slot
    for (int n = 0; n < 12; n++) begin
      present_one("group slot run", make_pair(24'h000140, 32'h2000 + 32'(n)), fresh_slot(), n % 4, 1'b1);
    end
    wait_empty();

    // the same two groups alternating, so the count forwarding sees a match two stages back
    for (int n = 0; n < 12; n++) begin
      present_one("two slots alternating", make_pair(24'h000150 + 24'(n % 2), 32'h3000 + 32'(n)), fresh_slot(),
                  n % 4, 1'b1);
    end
    wait_empty();

    // back to back, one pair a cycle, the same pair, which is counted once
    begin
      logic [8:0] slot;
      slot = fresh_slot();
      for (int n = 0; n < 8; n++) begin
        present_one("one pair run", make_pair(24'h000160, 32'h4000), slot, n % 4, n == 0);
      end
    end
    wait_empty();

    // the same pair with gaps of one to three cycles, where the set forwarding hands over to the bank
    for (int gap = 1; gap <= 3; gap++) begin
      logic [8:0] slot;
      slot = fresh_slot();
      for (int n = 0; n < 4; n++) begin
        present_one("one pair with gaps", make_pair(24'h000170 + 24'(gap), 32'h5000), slot, 0, n == 0);
        repeat (gap) @(posedge clk);
      end
      wait_empty();
    end

    // four pairs of one group slot in one beat, of which only the first finds the queue empty
    begin
      logic [55:0] pairs[4];
      logic [8:0]  slots[4];
      bit          flags[4];
      for (int i = 0; i < 4; i++) begin
        pairs[i] = make_pair(24'h000180, 32'h6000 + 32'(i));
        slots[i] = fresh_slot();
        flags[i] = 1'b1;
      end
      present("full beat", pairs, slots, 4'hf, flags);
    end
    wait_empty();

    // end of input, then the drain must agree with every count written
    pair_end <= 1'b1;
    @(posedge clk);
    pair_end <= 1'b0;
    begin
      int guard = 0;
      while (!stat_done) begin
        @(posedge clk);
        guard++;
        if (guard > 1000) begin
          $fatal(1, "FAIL  the lane was not done 1000 cycles after the end of input");
        end
      end
    end
    fork
      begin
        for (int row = 0; row < 128; row++) begin
          ctl_drain <= 1'b1;
          @(posedge clk);
        end
        ctl_drain <= 1'b0;
      end
      begin
        int row = 0;
        while (row < 128) begin
          @(posedge clk);
          if (count_valid) begin
            check_drained(2 * row, count_even);
            check_drained(2 * row + 1, count_odd);
            row++;
          end
        end
      end
    join

    if (stat_overflow || stat_incomplete) begin
      $display("FAIL  the lane overflowed or lost a pair");
      failures++;
    end

    $display("");
    $display("%-24s %s", "scenario", "worst latency (cycles)");
    foreach (scenario_order[i]) begin
      $display("%-24s %0d", scenario_order[i], scenario_worst[scenario_order[i]]);
    end
    $display("pairs behind others of their beat, not judged: worst %0d cycles", queued_worst);
    $display("drain: %0d of 256 group slots occupied, %0d expected", drained_occupied, group_counts.num());
    $display("FIGURE lane_latency_cycles %0d", worst);
    $display("%0d pairs measured, worst %0d cycles, limit %0d", measured, worst, limit);
    if (failures != 0) begin
      $fatal(1, "lane latency check failed: %0d errors", failures);
    end
    $display("lane latency check passed");
    $finish;
  end

  int drained_occupied = 0;

  task automatic check_drained(input int group, input logic [32:0] word);
    int expected;
    drained_occupied += word[32];
    expected = group_counts.exists(group) ? group_counts[group] : 0;
    if (word[32] != (expected != 0) || word[31:0] != 32'(expected)) begin
      $display("FAIL  drain of group slot %0d: occupied %0d count %0d, expected %0d", group, word[32], word[31:0],
               expected);
      failures++;
    end
  endtask

endmodule
