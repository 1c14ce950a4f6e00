module agg_lane_replay (
  input  wire        clk,
  input  wire        reset,
  input  wire        scan_en,
  input  wire        test_mode,

  input  wire        query_start,
  input  wire        pair_end,
  input  wire        replay_ack,
  input  wire        queue_empty,
  input  wire        pipe_empty,
  input  wire        decided,
  input  wire        overflowed,
  input  wire        spill_idle,
  input  wire [15:0] region_bursts,

  output reg         ready,
  output reg         done,
  output reg         run,
  output reg  [1:0]  level,
  output reg  [7:0]  generation,
  output reg  [7:0]  query_tag,
  output reg         phase_start,

  output reg         clear_active,
  output reg  [6:0]  clear_row,
  output reg         clear_set,
  output reg         clear_count,

  output reg         flush_request,
  output reg         clear_level2,
  output wire [3:0]  region_select,

  output reg         replay_req,
  output reg  [3:0]  replay_region,
  output reg  [15:0] replay_bursts
);

  localparam [3:0] CLEAR      = 4'd0;
  localparam [3:0] IDLE       = 4'd1;
  localparam [3:0] STREAM     = 4'd2;
  localparam [3:0] FLUSH      = 4'd3;
  localparam [3:0] FLUSH_WAIT = 4'd4;
  localparam [3:0] CHECK      = 4'd5;
  localparam [3:0] ADVANCE    = 4'd6;
  localparam [3:0] REQUEST    = 4'd8;
  localparam [3:0] INPUT      = 4'd9;
  localparam [3:0] FINISH     = 4'd10;

  reg [3:0] state;
  reg [3:0] return_state;
  reg       end_seen;
  reg       scan_second;
  reg [2:0] first_index;
  reg [2:0] second_index;

  assign region_select = {scan_second, scan_second ? second_index : first_index};

  // clock stopped while pairs stream in and while a request waits
  wire waiting;
  wire input_done;
  wire gate_enable;
  wire gated_clk;

  assign waiting = (state == IDLE) | (state == STREAM) | (state == INPUT) | (state == REQUEST);
  // the input ends once the last pair has passed stage C, so the overflow
  // flag is final. its set and count writes finish two cycles later, before
  // a new phase can start or done can rise, which both wait for pipe_empty.
  assign input_done = end_seen & queue_empty & decided;

  assign gate_enable = reset | query_start | ~waiting | pair_end | end_seen | replay_ack
                     | phase_start | flush_request | clear_level2;

  agg_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  always @(posedge gated_clk) begin
    if (reset) begin
      state <= CLEAR;
      return_state <= IDLE;
      ready <= 1'b0;
      done <= 1'b0;
      run <= 1'b0;
      level <= 2'd0;
      generation <= 8'd0;
      query_tag <= 8'd0;
      phase_start <= 1'b0;
      clear_active <= 1'b1;
      clear_row <= 7'd0;
      clear_set <= 1'b1;
      clear_count <= 1'b1;
      flush_request <= 1'b0;
      clear_level2 <= 1'b0;
      replay_req <= 1'b0;
      end_seen <= 1'b0;
      scan_second <= 1'b0;
      first_index <= 3'd0;
      second_index <= 3'd0;
    end else begin
      phase_start <= 1'b0;
      flush_request <= 1'b0;
      clear_level2 <= 1'b0;
      if (pair_end) begin
        end_seen <= 1'b1;
      end

      case (state)
        CLEAR: begin
          clear_row <= clear_row + 7'd1;
          if (clear_row == 7'd127) begin
            clear_active <= 1'b0;
            state <= return_state;
            if (return_state == IDLE) begin
              ready <= 1'b1;
            end
            if (return_state == STREAM) begin
              run <= 1'b1;
            end
            if (return_state == REQUEST) begin
              replay_req <= 1'b1;
            end
          end
        end

        IDLE: begin
          if (query_start) begin
            done <= 1'b0;
            level <= 2'd0;
            end_seen <= pair_end;
            phase_start <= 1'b1;
            scan_second <= 1'b0;
            first_index <= 3'd0;
            second_index <= 3'd0;
            query_tag <= (query_tag == 8'd255) ? 8'd1 : query_tag + 8'd1;
            generation <= (generation == 8'd255) ? 8'd1 : generation + 8'd1;
            clear_set <= (generation == 8'd255);
            clear_count <= (query_tag == 8'd255);
            if (generation == 8'd255 || query_tag == 8'd255) begin
              clear_active <= 1'b1;
              clear_row <= 7'd0;
              return_state <= STREAM;
              state <= CLEAR;
            end else begin
              run <= 1'b1;
              state <= STREAM;
            end
          end
        end

        STREAM: begin
          if (input_done) begin
            run <= 1'b0;
            end_seen <= 1'b0;
            if (overflowed) begin
              scan_second <= 1'b0;
              first_index <= 3'd0;
              state <= FLUSH;
            end else begin
              state <= FINISH;
            end
          end
        end

        FLUSH: begin
          flush_request <= 1'b1;
          state <= FLUSH_WAIT;
        end

        FLUSH_WAIT: begin
          if (!flush_request && spill_idle) begin
            state <= CHECK;
          end
        end

        CHECK: begin
          if (region_bursts == 16'd0) begin
            state <= ADVANCE;
          end else if (pipe_empty) begin
            replay_region <= region_select;
            replay_bursts <= region_bursts;
            level <= scan_second ? 2'd2 : 2'd1;
            phase_start <= 1'b1;
            generation <= (generation == 8'd255) ? 8'd1 : generation + 8'd1;
            if (generation == 8'd255) begin
              clear_active <= 1'b1;
              clear_row <= 7'd0;
              clear_set <= 1'b1;
              clear_count <= 1'b0;
              return_state <= REQUEST;
              state <= CLEAR;
            end else begin
              replay_req <= 1'b1;
              state <= REQUEST;
            end
          end
        end

        ADVANCE: begin
          if (scan_second && second_index != 3'd7) begin
            second_index <= second_index + 3'd1;
            state <= CHECK;
          end else begin
            if (scan_second) begin
              clear_level2 <= 1'b1;
              scan_second <= 1'b0;
            end
            if (first_index == 3'd7) begin
              state <= FINISH;
            end else begin
              first_index <= first_index + 3'd1;
              state <= CHECK;
            end
          end
        end

        REQUEST: begin
          if (replay_ack && replay_req) begin
            replay_req <= 1'b0;
            end_seen <= 1'b0;
            run <= 1'b1;
            state <= INPUT;
          end
        end

        INPUT: begin
          if (input_done) begin
            run <= 1'b0;
            end_seen <= 1'b0;
            if (overflowed && level == 2'd1) begin
              scan_second <= 1'b1;
              second_index <= 3'd0;
              state <= FLUSH;
            end else begin
              state <= ADVANCE;
            end
          end
        end

        FINISH: begin
          if (spill_idle && pipe_empty) begin
            done <= 1'b1;
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
