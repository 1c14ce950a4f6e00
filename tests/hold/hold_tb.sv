`timescale 1ns/1ps

module hold_tb #(
  parameter int LANES = 7,
  parameter int LANE  = 1,
  parameter int HOLD  = 2
);

  // broadcast bus fields, placed as in the tile
  localparam int SLOT_LSB    = 160;
  localparam int PART_LSB    = 196;
  localparam int MASK_LSB    = 220;
  localparam int END_LSB     = MASK_LSB + 4 * LANES;
  localparam int HOLD_LSB    = END_LSB + LANES;
  localparam int RELEASE_LSB = HOLD_LSB + LANES;
  localparam int BUS_WIDTH   = RELEASE_LSB + LANES + 31;

  // a beat as {end, mask, part, slot, pair}
  localparam int WIDTH = 225;
  typedef logic [WIDTH-1:0] beat_t;

  // +cycles=N sets the length of the run
  int cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 20000;
    end
  end

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic [BUS_WIDTH-1:0] bus = '0;

  always #0.5 clk = ~clk;

  wire [3:0]   lane_mask;
  wire         lane_end;
  wire [159:0] lane_pair;
  wire [35:0]  lane_slot;
  wire [23:0]  lane_part;

  agg_lane_hold #(
    .BUS_WIDTH   (BUS_WIDTH),
    .SLOT_LSB    (SLOT_LSB),
    .PART_LSB    (PART_LSB),
    .MASK_LSB    (MASK_LSB),
    .END_LSB     (END_LSB),
    .HOLD_LSB    (HOLD_LSB),
    .RELEASE_LSB (RELEASE_LSB),
    .LANE        (LANE),
    .HOLD        (HOLD)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .bus       (bus),
    .lane_mask (lane_mask),
    .lane_end  (lane_end),
    .lane_pair (lane_pair),
    .lane_slot (lane_slot),
    .lane_part (lane_part)
  );

  function automatic logic [BUS_WIDTH-1:0] random_bus();
    logic [BUS_WIDTH+31:0] value;
    for (int i = 0; i < BUS_WIDTH; i += 32) begin
      value[i +: 32] = $urandom();
    end
    return value[BUS_WIDTH-1:0];
  endfunction

  function automatic beat_t bus_beat(input logic [BUS_WIDTH-1:0] word);
    return {word[END_LSB + LANE], word[MASK_LSB + 4*LANE +: 4], word[PART_LSB +: 24], word[SLOT_LSB +: 36],
            word[0 +: 160]};
  endfunction

  // differing bits of one field, as "lane_pair bit 138" or "lane_slot bits 3 7"
  function automatic string field_difference(input string name, input beat_t got, input beat_t expected, input int lsb,
                                             input int width);
    string bits = "";
    int    count = 0;
    for (int i = 0; i < width; i++) begin
      if (got[lsb + i] != expected[lsb + i]) begin
        if (count < 8) begin
          bits = {bits, $sformatf(" %0d", i)};
        end
        count++;
      end
    end
    if (count == 0) begin
      return "";
    end
    if (count > 8) begin
      bits = {bits, $sformatf(" and %0d more", count - 8)};
    end
    if (count == 1) begin
      return {name, " bit", bits};
    end
    return {name, " bits", bits};
  endfunction

  // reference queue, head first
  beat_t held[$];

  longint mismatches = 0;
  longint released = 0;
  longint direct = 0;
  longint pushed = 0;
  longint push_with_release = 0;
  longint full_cycles = 0;
  longint idle = 0;
  longint resets = 0;
  longint resets_holding = 0;
  beat_t  seen_one = '0;
  beat_t  seen_zero = '0;

  task automatic compare(input int cycle, input string kind, input beat_t expected, input bit whole);
    beat_t got;
    string fields[$];
    string report;
    got = {lane_end, lane_mask, lane_part, lane_slot, lane_pair};
    fields.push_back(field_difference("lane_end", got, expected, 224, 1));
    fields.push_back(field_difference("lane_mask", got, expected, 220, 4));
    if (whole) begin
      fields.push_back(field_difference("lane_part", got, expected, 196, 24));
      fields.push_back(field_difference("lane_slot", got, expected, 160, 36));
      fields.push_back(field_difference("lane_pair", got, expected, 0, 160));
    end
    report = "";
    foreach (fields[i]) begin
      if (fields[i] != "") begin
        report = report == "" ? fields[i] : {report, ", ", fields[i]};
      end
    end
    if (report != "") begin
      mismatches++;
      if (mismatches <= 10) begin
        $display("FAIL  cycle %0d, %s: %s wrong", cycle, kind, report);
      end
    end
  endtask

  // one cycle: a bus word that keeps the crossbar's rules for this lane, the outputs compared before the edge,
  // then the model moved on as the edge moves the stage
  task automatic step(input int cycle, input bit reset, input int push_percent, input int pop_percent);
    logic [BUS_WIDTH-1:0] word;
    logic [4:0]           control;
    bit                   push;
    bit                   pop;
    bit                   send;
    int                   count;
    beat_t                head;

    @(negedge clk);
    rst_n = !reset;
    count = held.size();
    push = count < HOLD && $urandom_range(99) < push_percent;
    pop = count > 0 && $urandom_range(99) < pop_percent;
    send = count == 0 && !push && !pop && $urandom_range(99) < 60;

    // a beat for this lane has its end marker or a mask bit set
    control = '0;
    if (push || send) begin
      do begin
        control = 5'($urandom());
      end while (control == '0);
    end

    word = random_bus();
    word[END_LSB + LANE] = control[4];
    word[MASK_LSB + 4*LANE +: 4] = control[3:0];
    word[HOLD_LSB + LANE] = push;
    word[RELEASE_LSB + LANE] = pop;
    bus = word;

    #0.25;
    if (pop) begin
      head = held.pop_front();
      compare(cycle, "released beat", head, 1'b1);
      seen_one |= head;
      seen_zero |= ~head;
      released++;
      push_with_release += push;
    end else if (send) begin
      compare(cycle, "direct beat", bus_beat(word), 1'b1);
      direct++;
    end else begin
      compare(cycle, push ? "beat into the stage" : "no beat", '0, 1'b0);
      idle++;
    end

    if (push) begin
      held.push_back(bus_beat(word));
      pushed++;
    end
    full_cycles += count == HOLD;

    // the pointers reset at this edge, and the entries keep stale data
    if (!rst_n) begin
      held.delete();
    end
  endtask

  initial begin
    int cycle = 0;
    int push_percent = 50;
    int pop_percent = 50;

    repeat (3) begin
      step(cycle, 1'b1, push_percent, pop_percent);
      cycle++;
    end

    while (cycle < cycles) begin
      // the mix of pushes and releases changes every 64 cycles, so the stage runs full and empty
      if (cycle % 64 == 0) begin
        case ($urandom_range(2))
          0: begin push_percent = 80; pop_percent = 30; end
          1: begin push_percent = 30; pop_percent = 80; end
          default: begin push_percent = 50; pop_percent = 50; end
        endcase
      end

      // resets of one to three cycles at random points of the run
      if (cycle > cycles / 10 && $urandom_range(399) == 0) begin
        resets++;
        resets_holding += held.size() != 0;
        repeat (1 + $urandom_range(2)) begin
          step(cycle, 1'b1, push_percent, pop_percent);
          cycle++;
        end
      end else begin
        step(cycle, 1'b0, push_percent, pop_percent);
        cycle++;
      end
    end

    $display("HOLD %0d, lane %0d of %0d: %0d cycles, %0d beats held, %0d released (%0d beside a new held beat), %0d direct, %0d without a beat",
             HOLD, LANE, LANES, cycle, pushed, released, push_with_release, direct, idle);
    $display("%0d cycles with the stage full, %0d resets, %0d of them with beats held", full_cycles, resets,
             resets_holding);

    // a run too short or too tame to have tried each case fails as well
    if (~seen_one != '0 || ~seen_zero != '0) begin
      $display("FAIL  released beats did not take every bit as 0 and 1 (missing 1: %h, missing 0: %h)",
               ~seen_one, ~seen_zero);
      mismatches++;
    end
    if (full_cycles == 0 || push_with_release == 0 || direct == 0 || resets_holding == 0) begin
      $display("FAIL  the run did not reach every case: full, held beside a release, direct, reset while holding");
      mismatches++;
    end
    if (mismatches != 0) begin
      $fatal(1, "hold check failed: %0d errors in %0d cycles", mismatches, cycle);
    end
    $display("hold check passed: HOLD %0d, %0d cycles, %0d released beats, every bit of a released beat seen as 0 and 1",
             HOLD, cycle, released);
    $finish;
  end

endmodule
