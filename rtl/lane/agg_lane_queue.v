module agg_lane_queue (
  input  wire         clk,
  input  wire         reset,

  input  wire [3:0]   write_mask,
  input  wire [223:0] write_pair,
  input  wire [35:0]  write_slot,
  input  wire [23:0]  write_part,

  input  wire         dequeue,
  output wire         head_valid,
  output reg  [55:0]  head_pair,
  output reg  [8:0]   head_slot,
  output reg  [5:0]   head_part,
  output wire         empty
);

  localparam DEPTH = 48;
  localparam WIDTH = 55;

  reg [WIDTH-1:0] entry [0:DEPTH-1];
  reg [DEPTH-1:0] head_onehot;
  reg [DEPTH-1:0] tail_onehot;
  reg [5:0]       count;

  integer e;
  integer i;

  // slot offsets from the tail
  wire [1:0] offset_1;
  wire [1:0] offset_2;
  wire [1:0] offset_3;
  wire [2:0] write_count;

  assign offset_1 = {1'b0, write_mask[0]};
  assign offset_2 = {1'b0, write_mask[0]} + {1'b0, write_mask[1]};
  assign offset_3 = offset_2 + {1'b0, write_mask[2]};
  assign write_count = {1'b0, offset_3} + {2'b00, write_mask[3]};

  // tail positions by offset
  wire [DEPTH-1:0] tail_plus_1;
  wire [DEPTH-1:0] tail_plus_2;
  wire [DEPTH-1:0] tail_plus_3;
  wire [DEPTH-1:0] tail_plus_4;

  assign tail_plus_1 = {tail_onehot[DEPTH-2:0], tail_onehot[DEPTH-1]};
  assign tail_plus_2 = {tail_onehot[DEPTH-3:0], tail_onehot[DEPTH-1:DEPTH-2]};
  assign tail_plus_3 = {tail_onehot[DEPTH-4:0], tail_onehot[DEPTH-1:DEPTH-3]};
  assign tail_plus_4 = {tail_onehot[DEPTH-5:0], tail_onehot[DEPTH-1:DEPTH-4]};

  reg [DEPTH-1:0] slot_target [0:3];

  always @(*) begin
    slot_target[0] = tail_onehot;
    case (offset_1)
      2'd0:    slot_target[1] = tail_onehot;
      default: slot_target[1] = tail_plus_1;
    endcase
    case (offset_2)
      2'd0:    slot_target[2] = tail_onehot;
      2'd1:    slot_target[2] = tail_plus_1;
      default: slot_target[2] = tail_plus_2;
    endcase
    case (offset_3)
      2'd0:    slot_target[3] = tail_onehot;
      2'd1:    slot_target[3] = tail_plus_1;
      2'd2:    slot_target[3] = tail_plus_2;
      default: slot_target[3] = tail_plus_3;
    endcase
  end

  // entry writes; the group base, the high 16 bits of a pair, is one value for every pair in the queue, so an entry
  // keeps the low 40 bits and the queue keeps the base of the last pair written
  reg [WIDTH-1:0] slot_entry [0:3];
  reg [15:0]      group_base;

  always @(*) begin
    for (i = 0; i < 4; i = i + 1) begin
      slot_entry[i] = {write_part[6*i +: 6], write_slot[9*i +: 9], write_pair[56*i +: 40]};
    end
  end

  always @(posedge clk) begin
    if (write_mask[0]) begin
      group_base <= write_pair[40 +: 16];
    end else if (write_mask[1]) begin
      group_base <= write_pair[96 +: 16];
    end else if (write_mask[2]) begin
      group_base <= write_pair[152 +: 16];
    end else if (write_mask[3]) begin
      group_base <= write_pair[208 +: 16];
    end
  end

  always @(posedge clk) begin
    for (e = 0; e < DEPTH; e = e + 1) begin
      if (write_mask[0] && slot_target[0][e]) begin
        entry[e] <= slot_entry[0];
      end else if (write_mask[1] && slot_target[1][e]) begin
        entry[e] <= slot_entry[1];
      end else if (write_mask[2] && slot_target[2][e]) begin
        entry[e] <= slot_entry[2];
      end else if (write_mask[3] && slot_target[3][e]) begin
        entry[e] <= slot_entry[3];
      end
    end
  end

  // pointers
  reg [DEPTH-1:0] tail_next;

  always @(*) begin
    case (write_count)
      3'd0:    tail_next = tail_onehot;
      3'd1:    tail_next = tail_plus_1;
      3'd2:    tail_next = tail_plus_2;
      3'd3:    tail_next = tail_plus_3;
      default: tail_next = tail_plus_4;
    endcase
  end

  always @(posedge clk) begin
    if (reset) begin
      head_onehot <= {{(DEPTH-1){1'b0}}, 1'b1};
      tail_onehot <= {{(DEPTH-1){1'b0}}, 1'b1};
      count <= 6'd0;
    end else begin
      tail_onehot <= tail_next;
      if (dequeue) begin
        head_onehot <= {head_onehot[DEPTH-2:0], head_onehot[DEPTH-1]};
      end
      count <= count + {3'b000, write_count} - {5'd0, dequeue};
    end
  end

  // head select
  always @(*) begin
    head_pair = {group_base, 40'd0};
    head_slot = 9'd0;
    head_part = 6'd0;
    for (e = 0; e < DEPTH; e = e + 1) begin
      head_pair[39:0] = head_pair[39:0] | ({40{head_onehot[e]}} & entry[e][39:0]);
      head_slot = head_slot | ({9{head_onehot[e]}} & entry[e][48:40]);
      head_part = head_part | ({6{head_onehot[e]}} & entry[e][54:49]);
    end
  end

  assign empty = (count == 6'd0);
  assign head_valid = !empty;

endmodule
