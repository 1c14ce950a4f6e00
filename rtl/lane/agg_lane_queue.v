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

  // four banks by position modulo 4, so the up to four pairs of a beat,
  // which take consecutive positions, each go to a bank of their own
  localparam BANKS = 4;
  localparam ROWS  = 12;
  localparam WIDTH = 55;

  reg [WIDTH-1:0] entry [0:BANKS*ROWS-1];
  reg [BANKS-1:0] tail_bank;
  reg [BANKS-1:0] head_bank;
  reg [ROWS-1:0]  tail_row [0:BANKS-1];
  reg [ROWS-1:0]  head_row [0:BANKS-1];
  reg [5:0]       count;

  integer b;
  integer i;
  integer r;

  // slot offsets from the tail
  wire [1:0] offset [0:3];
  wire [2:0] write_count;

  assign offset[0] = 2'd0;
  assign offset[1] = {1'b0, write_mask[0]};
  assign offset[2] = offset[1] + {1'b0, write_mask[1]};
  assign offset[3] = offset[2] + {1'b0, write_mask[2]};
  assign write_count = {1'b0, offset[3]} + {2'b00, write_mask[3]};

  function automatic [BANKS-1:0] rotate(input [BANKS-1:0] value, input [1:0] steps);
    case (steps)
      2'd0:    rotate = value;
      2'd1:    rotate = {value[BANKS-2:0], value[BANKS-1]};
      2'd2:    rotate = {value[BANKS-3:0], value[BANKS-1:BANKS-2]};
      default: rotate = {value[0], value[BANKS-1:1]};
    endcase
  endfunction

  // the group base, the high 16 bits of a pair, is one value for every pair in the queue, so an entry keeps the
  // low 40 bits and the queue keeps the base of the last pair written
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

  // bank writes
  reg [BANKS-1:0] bank_write;
  reg [WIDTH-1:0] bank_data [0:BANKS-1];
  reg [BANKS-1:0] slot_bank [0:3];

  always @(*) begin
    for (i = 0; i < 4; i = i + 1) begin
      slot_bank[i] = rotate(tail_bank, offset[i]);
    end
    for (b = 0; b < BANKS; b = b + 1) begin
      bank_write[b] = 1'b0;
      bank_data[b] = {WIDTH{1'b0}};
      for (i = 0; i < 4; i = i + 1) begin
        if (write_mask[i] && slot_bank[i][b]) begin
          bank_write[b] = 1'b1;
          bank_data[b] = bank_data[b] | slot_entry[i];
        end
      end
    end
  end

  always @(posedge clk) begin
    for (b = 0; b < BANKS; b = b + 1) begin
      for (r = 0; r < ROWS; r = r + 1) begin
        if (bank_write[b] && tail_row[b][r]) begin
          entry[BANKS*r+b] <= bank_data[b];
        end
      end
    end
  end

  // pointers
  always @(posedge clk) begin
    if (reset) begin
      tail_bank <= {{(BANKS-1){1'b0}}, 1'b1};
      head_bank <= {{(BANKS-1){1'b0}}, 1'b1};
      for (b = 0; b < BANKS; b = b + 1) begin
        tail_row[b] <= {{(ROWS-1){1'b0}}, 1'b1};
        head_row[b] <= {{(ROWS-1){1'b0}}, 1'b1};
      end
      count <= 6'd0;
    end else begin
      tail_bank <= write_count[2] ? tail_bank : rotate(tail_bank, write_count[1:0]);
      if (dequeue) begin
        head_bank <= rotate(head_bank, 2'd1);
      end
      for (b = 0; b < BANKS; b = b + 1) begin
        if (bank_write[b]) begin
          tail_row[b] <= {tail_row[b][ROWS-2:0], tail_row[b][ROWS-1]};
        end
        if (dequeue && head_bank[b]) begin
          head_row[b] <= {head_row[b][ROWS-2:0], head_row[b][ROWS-1]};
        end
      end
      count <= count + {3'b000, write_count} - {5'd0, dequeue};
    end
  end

  // head select
  reg [WIDTH-1:0] head_entry;

  always @(*) begin
    head_entry = {WIDTH{1'b0}};
    for (b = 0; b < BANKS; b = b + 1) begin
      for (r = 0; r < ROWS; r = r + 1) begin
        head_entry = head_entry | ({WIDTH{head_bank[b] & head_row[b][r]}} & entry[BANKS*r+b]);
      end
    end
    head_pair = {group_base, head_entry[39:0]};
    head_slot = head_entry[48:40];
    head_part = head_entry[54:49];
  end

  assign empty = (count == 6'd0);
  assign head_valid = !empty;

endmodule
