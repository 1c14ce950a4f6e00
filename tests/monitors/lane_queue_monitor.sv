// every pair that leaves a lane's queue carries the set slot and partitions of its own hash
module lane_queue_monitor (
  input logic        clk,
  input logic        reset,
  input logic        dequeue,
  input logic        head_valid,
  input logic [55:0] head_pair,
  input logic [8:0]  head_slot,
  input logic [5:0]  head_part
);

  logic [31:0] hash;

  always @(posedge clk) begin
    if (!reset && dequeue && head_valid) begin
      hash = agg_ref_pkg::pair_hash(head_pair);
      if (head_slot !== hash[8:0] || head_part !== hash[14:9])
        $error("lane queue: pair %h left with slot %0d and partitions %h, its hash gives slot %0d and partitions %h",
               head_pair, head_slot, head_part, hash[8:0], hash[14:9]);
    end
  end

endmodule

// netlists hold no agg_lane_queue, so the monitor binds only into the RTL
bind agg_lane_queue lane_queue_monitor u_queue_monitor (.clk, .reset, .dequeue, .head_valid, .head_pair, .head_slot,
  .head_part);
