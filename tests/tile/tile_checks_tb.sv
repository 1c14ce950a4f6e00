`timescale 1ns/1ps

// memory port with fixed latencies, read bursts returned whole in address order
module tile_checks_memory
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
  } address_t;

  typedef struct {
    logic [7:0] id;
    longint     due;
  } response_t;

  typedef struct {
    logic [7:0]  id;
    logic [39:0] addr;
    int          sent;
    longint      due;
  } read_t;

  // edges from the address (or the last write beat) to the edge that
  // samples the first read beat (or the write response)
  int read_latency = 20;
  int write_latency = 4;
  bit stall_writes = 0;

  longint          cycle = 0;
  longint unsigned records_written = 0;
  longint unsigned records_read = 0;
  longint unsigned read_beats = 0;
  longint          first_read_cycle = -1;
  longint          last_read_cycle = -1;
  longint unsigned read_waits = 0;

  logic [255:0] memory [logic [39:0]];
  address_t     aw_queue [$];
  logic [255:0] w_beats [$];
  int           w_count = 0;
  response_t    b_queue [$];
  read_t        r_queue [$];

  function automatic int valid_records(logic [255:0] beat);
    return $countones({beat[248], beat[184], beat[120], beat[56]});
  endfunction

  function automatic void clear_figures();
    records_written = 0;
    records_read = 0;
    read_beats = 0;
    first_read_cycle = -1;
    last_read_cycle = -1;
    read_waits = 0;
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
      b_queue.delete();
      r_queue.delete();
    end else begin
      // write address and data
      if (awvalid && awready) begin
        address_t entry;
        if (awlen != 8'd3) report_error($sformatf("write id %h: AWLEN %0d, not 3", awid, awlen));
        entry.id = awid;
        entry.addr = awaddr;
        aw_queue.push_back(entry);
      end
      if (wvalid && wready) begin
        w_beats.push_back(wdata);
        w_count++;
        records_written += valid_records(wdata);
        if (wlast != (w_count % 4 == 0))
          report_error($sformatf("write data: WLAST %0b on beat %0d of a burst", wlast, (w_count - 1) % 4));
      end
      while (aw_queue.size() > 0 && w_beats.size() >= 4) begin
        automatic address_t entry = aw_queue.pop_front();
        response_t response;
        for (int i = 0; i < 4; i++) memory[entry.addr + 40'(32 * i)] = w_beats.pop_front();
        response.id = entry.id;
        response.due = cycle + longint'(write_latency) - 1;
        b_queue.push_back(response);
      end

      // write response
      if (!bvalid || bready) begin
        if (b_queue.size() > 0 && b_queue[0].due <= cycle) begin
          automatic response_t response = b_queue.pop_front();
          bvalid <= 1'b1;
          bid <= response.id;
          bresp <= 2'b00;
        end else begin
          bvalid <= 1'b0;
        end
      end

      // read address
      if (arvalid && arready) begin
        read_t burst;
        if (arlen != 8'd3) report_error($sformatf("read id %h: ARLEN %0d, not 3", arid, arlen));
        burst.id = arid;
        burst.addr = araddr;
        burst.sent = 0;
        burst.due = cycle + longint'(read_latency) - 1;
        r_queue.push_back(burst);
      end

      // read data, the oldest burst first and each one whole
      if (rvalid && !rready) read_waits++;
      if (rvalid && rready) begin
        records_read += valid_records(rdata);
        read_beats++;
        if (first_read_cycle < 0) first_read_cycle = cycle;
        last_read_cycle = cycle;
        r_queue[0].sent++;
        if (r_queue[0].sent == 4) void'(r_queue.pop_front());
      end
      if (!rvalid || rready) begin
        if (r_queue.size() > 0 && r_queue[0].due <= cycle) begin
          automatic logic [39:0] addr = r_queue[0].addr + 40'(32 * r_queue[0].sent);
          if (!memory.exists(addr))
            report_error($sformatf("read id %h: address %h was never written", r_queue[0].id, addr));
          rvalid <= 1'b1;
          rid <= r_queue[0].id;
          rdata <= memory.exists(addr) ? memory[addr] : '0;
          rresp <= 2'b00;
          rlast <= r_queue[0].sent == 3;
        end else begin
          rvalid <= 1'b0;
        end
      end

      awready <= !stall_writes;
      wready <= !stall_writes;
      arready <= 1'b1;
    end
  end

  // requests held until taken
  logic         aw_held = 0, w_held = 0, ar_held = 0;
  logic [47:0]  aw_last, ar_last;
  logic [256:0] w_last;

  always @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      if (aw_held && !(awvalid && {awid, awaddr} == aw_last))
        report_error("AW request changed or dropped before AWREADY");
      if (w_held && !(wvalid && {wlast, wdata} == w_last))
        report_error("W beat changed or dropped before WREADY");
      if (ar_held && !(arvalid && {arid, araddr} == ar_last))
        report_error("AR request changed or dropped before ARREADY");
      aw_held <= awvalid && !awready;
      w_held <= wvalid && !wready;
      ar_held <= arvalid && !arready;
      aw_last <= {awid, awaddr};
      w_last <= {wlast, wdata};
      ar_last <= {arid, araddr};
    end
  end

  initial begin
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
  end

endmodule


module tile_checks_tb;
  import agg_ref_pkg::*;

  localparam logic [31:0] REG_CONTROL       = 32'h00;
  localparam logic [31:0] REG_STATUS        = 32'h04;
  localparam logic [31:0] REG_THRESHOLD     = 32'h08;
  localparam logic [31:0] REG_GROUP_BASE    = 32'h0c;
  localparam logic [31:0] REG_SPILL_BASE    = 32'h10;
  localparam logic [31:0] REG_CAPACITY      = 32'h14;
  localparam logic [31:0] REG_ERROR         = 32'h18;
  localparam logic [31:0] REG_PAIRS_IN      = 32'h1c;
  localparam logic [31:0] REG_OUT_OF_BLOCK  = 32'h20;
  localparam logic [31:0] REG_SPILL_RECORDS = 32'h24;
  localparam logic [31:0] REG_RESULTS       = 32'h28;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_READY = 4;

  localparam real CLK_PERIOD_NS = 1.111;
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam real SNAPSHOT_AGE_NS = 40 * HCLK_PERIOD_NS;
  localparam int  CLEAR_CYCLES = 130;
  localparam int  CLEAR_ROWS = 128;
  // two registered stages carry rst_n to the lanes, and one edge clears them
  localparam int  RESET_STAGES = 3;

  string test_name;
  int    seed;
  real   hclk_phase_ns;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  wire  [7:0] scan_out;

  wire          s_axis_tvalid;
  wire          s_axis_tready;
  wire  [255:0] s_axis_tdata;
  wire  [31:0]  s_axis_tkeep;
  wire          s_axis_tlast;

  wire          m_axis_tvalid;
  wire          m_axis_tready;
  wire  [255:0] m_axis_tdata;
  wire  [31:0]  m_axis_tkeep;
  wire          m_axis_tlast;

  wire          m_axi_awvalid;
  wire          m_axi_awready;
  wire  [7:0]   m_axi_awid;
  wire  [39:0]  m_axi_awaddr;
  wire  [7:0]   m_axi_awlen;
  wire          m_axi_wvalid;
  wire          m_axi_wready;
  wire  [255:0] m_axi_wdata;
  wire          m_axi_wlast;
  wire          m_axi_bvalid;
  wire          m_axi_bready;
  wire  [7:0]   m_axi_bid;
  wire  [1:0]   m_axi_bresp;
  wire          m_axi_arvalid;
  wire          m_axi_arready;
  wire  [7:0]   m_axi_arid;
  wire  [39:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  wire          m_axi_rvalid;
  wire          m_axi_rready;
  wire  [7:0]   m_axi_rid;
  wire  [255:0] m_axi_rdata;
  wire  [1:0]   m_axi_rresp;
  wire          m_axi_rlast;

  wire          ahb_hsel;
  wire  [31:0]  ahb_haddr;
  wire  [1:0]   ahb_htrans;
  wire          ahb_hwrite;
  wire  [2:0]   ahb_hsize;
  wire  [31:0]  ahb_hwdata;
  wire          ahb_hready;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;

  agg_tile dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (8'd0),
    .scan_out          (scan_out),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tlast      (s_axis_tlast),
    .m_axis_tvalid     (m_axis_tvalid),
    .m_axis_tready     (m_axis_tready),
    .m_axis_tdata      (m_axis_tdata),
    .m_axis_tkeep      (m_axis_tkeep),
    .m_axis_tlast      (m_axis_tlast),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .m_axi_bid         (m_axi_bid),
    .m_axi_bresp       (m_axi_bresp),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_arid        (m_axi_arid),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp)
  );

  axis_pair_source ingress (
    .clk    (clk),
    .rst_n  (rst_n),
    .tvalid (s_axis_tvalid),
    .tready (s_axis_tready),
    .tdata  (s_axis_tdata),
    .tkeep  (s_axis_tkeep),
    .tlast  (s_axis_tlast)
  );

  axis_result_sink results (
    .clk    (clk),
    .rst_n  (rst_n),
    .tvalid (m_axis_tvalid),
    .tready (m_axis_tready),
    .tdata  (m_axis_tdata),
    .tkeep  (m_axis_tkeep),
    .tlast  (m_axis_tlast)
  );

  tile_checks_memory mem (
    .clk     (clk),
    .rst_n   (rst_n),
    .awvalid (m_axi_awvalid),
    .awready (m_axi_awready),
    .awid    (m_axi_awid),
    .awaddr  (m_axi_awaddr),
    .awlen   (m_axi_awlen),
    .wvalid  (m_axi_wvalid),
    .wready  (m_axi_wready),
    .wdata   (m_axi_wdata),
    .wlast   (m_axi_wlast),
    .bvalid  (m_axi_bvalid),
    .bready  (m_axi_bready),
    .bid     (m_axi_bid),
    .bresp   (m_axi_bresp),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast)
  );

  ahb_master ahb (
    .hclk      (hclk),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hready    (ahb_hready),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  // verdict

  int    failures = 0;
  string first_failure = "";

  function automatic void fail(string reason);
    failures++;
    if (failures == 1) first_failure = reason;
    if (failures <= 20) $display("[%0.3f ns] failed: %s", $realtime, reason);
  endfunction

  function automatic void figure_rate(string name, real value);
    $display("FIGURE %s %0.3f", name, value);
  endfunction

  function automatic void figure_count(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  task automatic verdict();
    string reason;
    if (failures == 0 && error_count == 0) begin
      $display("CHECK PASS %s", test_name);
    end else begin
      reason = failures != 0 ? first_failure : $sformatf("%0d errors from the bench parts", error_count);
      if (failures > 1) reason = $sformatf("%s (and %0d more)", reason, failures - 1);
      if (failures != 0 && error_count != 0) reason = $sformatf("%s, %0d errors from the bench parts", reason, error_count);
      $display("CHECK FAIL %s: %s", test_name, reason);
    end
    $finish(0);
  endtask

  // cycle counts and the ingress handshake

  longint cycle = 0;
  longint hclk_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

  logic [15:0]     block = '0;
  longint unsigned accepted_pairs = 0;
  longint unsigned accepted_outside = 0;
  longint unsigned accepted_beats = 0;
  realtime         last_accept_time = 0;
  longint          first_accept_cycle = -1;

  always @(posedge clk) begin
    if (rst_n && s_axis_tvalid && s_axis_tready) begin
      for (int i = 0; i < 4; i++) begin
        if (s_axis_tkeep[8*i +: 8] == 8'hff) begin
          accepted_pairs++;
          if (s_axis_tdata[64*i+40 +: 16] != block) accepted_outside++;
        end
      end
      accepted_beats++;
      last_accept_time = $realtime;
      if (first_accept_cycle < 0) first_accept_cycle = cycle;
    end
  end

  // valid records on the write data channel, and the spill window: from the
  // 1,000th record of the query to the beat with TLAST
  localparam int WINDOW_START_RECORD = 1000;

  longint unsigned port_records = 0;
  longint          window_start_cycle = -1;
  longint          window_end_cycle = -1;
  longint unsigned window_start_records = 0;
  longint unsigned window_end_records = 0;
  longint unsigned window_valid_low = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (m_axi_wvalid && m_axi_wready)
        port_records += $countones({m_axi_wdata[248], m_axi_wdata[184], m_axi_wdata[120], m_axi_wdata[56]});
      if (window_start_cycle < 0 && port_records >= WINDOW_START_RECORD) begin
        window_start_cycle = cycle;
        window_start_records = port_records;
      end
      if (window_start_cycle >= 0 && window_end_cycle < 0) begin
        if (!s_axis_tvalid) window_valid_low++;
        if (s_axis_tvalid && s_axis_tready && s_axis_tlast) begin
          window_end_cycle = cycle;
          window_end_records = port_records;
        end
      end
    end
  end

  // steps

  task automatic clk_wait(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic hclk_wait(int n);
    repeat (n) @(posedge hclk);
  endtask

  function automatic logic [23:0] group_of(logic [15:0] base, int slot);
    return {base, 8'(slot)};
  endfunction

  function automatic pair_t outside_pair(logic [15:0] base);
    logic [15:0] other;
    do other = 16'(ref_model::rand32()); while (other == base);
    return {other, 8'(ref_model::rand32()), ref_model::rand32()};
  endfunction

  task automatic wait_ready(string what);
    logic [31:0] status;
    for (int i = 0; i < 200; i++) begin
      ahb.read(REG_STATUS, status);
      if (status[STATUS_READY] === 1'b1) return;
    end
    fail($sformatf("%s: READY not set", what));
  endtask

  // configures, sends the built beats and starts the query
  task automatic start_query(int threshold, logic [15:0] base, logic [27:0] spill_base, int capacity);
    ahb.write(REG_THRESHOLD, 32'(threshold));
    ahb.write(REG_GROUP_BASE, 32'(base));
    ahb.write(REG_SPILL_BASE, 32'(spill_base));
    ahb.write(REG_CAPACITY, 32'(capacity));
    block = base;
    accepted_pairs = 0;
    accepted_outside = 0;
    accepted_beats = 0;
    first_accept_cycle = -1;
    port_records = 0;
    window_start_cycle = -1;
    window_end_cycle = -1;
    window_valid_low = 0;
    mem.clear_figures();
    foreach (ref_model::build_beats[i]) ingress.push(ref_model::build_beats[i]);
    ahb.write(REG_CONTROL, 32'h1);
  endtask

  function automatic int unsigned distinct_pairs();
    int unsigned total = 0;
    for (int g = 0; g < GROUP_SLOTS; g++) total += ref_model::exact_count[g];
    return total;
  endfunction

  // The results are compared with the reference model's counts, which are
  // exact when the model loses nothing and carry its losses otherwise.
  task automatic check_results(string what, int timeout_cycles, output int unsigned sent);
    int          waited = 0;
    bit          lossy = ref_model::model_lane_incomplete != '0;
    bit          received [GROUP_SLOTS];
    int          previous_slot = -1;
    longint unsigned total = 0;
    int          wrong = 0;

    sent = 0;
    while (results.done_counts.size() == 0 && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    if (results.done_counts.size() == 0) begin
      fail($sformatf("%s: no result beat with TLAST within %0d cycles", what, timeout_cycles));
      return;
    end
    sent = results.done_counts.pop_front();
    void'(results.done_times.pop_front());

    for (int g = 0; g < GROUP_SLOTS; g++) received[g] = 0;
    for (int i = 0; i < int'(sent); i++) begin
      logic [63:0] r = results.done_results.pop_front();
      int slot = int'(r[39:32]);
      total += r[31:0];
      if (r[55:40] != block || slot <= previous_slot || r[57] !== lossy || r[31:0] != ref_model::model_count[slot]) begin
        wrong++;
        if (wrong <= 5)
          $display("%s: result %h, expected count %0d, incomplete %0b, after slot %0d", what, r,
                   ref_model::model_count[slot], lossy, previous_slot);
      end
      previous_slot = slot;
      received[slot] = 1;
    end
    for (int g = 0; g < GROUP_SLOTS; g++) begin
      if (received[g] || ref_model::model_count[g] == 0) continue;
      wrong++;
      if (wrong <= 5) $display("%s: no result for slot %0d, expected count %0d", what, g, ref_model::model_count[g]);
    end
    if (wrong != 0) fail($sformatf("%s: %0d results wrong or missing of %0d", what, wrong, sent));
    if (!lossy && total != distinct_pairs())
      fail($sformatf("%s: counts add up to %0d, %0d distinct pairs sent", what, total, distinct_pairs()));
  endtask

  task automatic expect_register(logic [31:0] addr, longint unsigned want, string what);
    logic [31:0] value;
    ahb.read(addr, value);
    if (value !== 32'(want)) fail($sformatf("%s reads %0d, expected %0d", what, value, want));
  endtask

  // registers once DONE is shown, against the model and the ports
  task automatic check_registers(string what, int unsigned sent);
    logic [31:0] status;
    logic [4:0]  want_error;
    bit          done = 0;
    for (int i = 0; i < 40 && !done; i++) begin
      ahb.read(REG_STATUS, status);
      done = status[STATUS_DONE] === 1'b1;
    end
    if (!done) begin
      fail($sformatf("%s: STATUS %h, DONE not set after the last result beat", what, status));
      return;
    end
    if (accepted_pairs != ref_model::exp_pairs_in || accepted_outside != ref_model::exp_out_of_block)
      fail($sformatf("%s: %0d pairs accepted (%0d outside the block), %0d sent (%0d outside)", what,
                     accepted_pairs, accepted_outside, ref_model::exp_pairs_in, ref_model::exp_out_of_block));
    want_error = {ref_model::model_level2_overflow, ref_model::model_partition_full, 2'b00,
                  ref_model::exp_out_of_block != 0};
    expect_register(REG_ERROR, want_error, {what, ": ERROR"});
    expect_register(REG_PAIRS_IN, ref_model::exp_pairs_in, {what, ": PAIRS_IN"});
    expect_register(REG_OUT_OF_BLOCK, ref_model::exp_out_of_block, {what, ": OUT_OF_BLOCK"});
    expect_register(REG_SPILL_RECORDS, ref_model::model_spill_records, {what, ": SPILL_RECORDS"});
    expect_register(REG_RESULTS, sent, {what, ": RESULTS"});
    if (mem.records_written != ref_model::model_spill_records)
      fail($sformatf("%s: %0d valid records written, %0d expected", what, mem.records_written,
                     ref_model::model_spill_records));
  endtask

  task automatic finish_query(string what, int timeout_cycles);
    int unsigned sent;
    check_results(what, timeout_cycles, sent);
    if (results.queries_done != 0) check_registers(what, sent);
  endtask

  // replay rate with whole read bursts returned in address order

  task automatic test_replay_in_order();
    logic [15:0] base = 16'h7100;
    int  threshold = 64;
    int  per_lane = 448;
    int  replaying;
    real rate, goal;
    longint span;

    ref_model::fresh_clear();
    ref_model::build_begin();
    for (int k = 0; k < per_lane; k++)
      for (int l = 0; l < LANES; l++)
        ref_model::build_pair(ref_model::fresh_pair(group_of(base, ref_model::rand_below(256)), l,
                                                    k < threshold ? ref_model::rand_below(8) : (k - threshold) % 8));
    ref_model::build_end();
    ref_model::model_query(base, threshold, 6);
    replaying = $countones(ref_model::model_overflow);
    if (ref_model::model_overflow != '1 || ref_model::model_replays != 8 * LANES || ref_model::model_level2_replays != 0
        || ref_model::model_spill_records != (per_lane - threshold) * LANES || ref_model::model_lane_incomplete != '0)
      fail("bench: the query does not replay eight level-1 regions a lane in the model");

    mem.read_latency = 20;
    mem.write_latency = 4;
    start_query(threshold, base, 28'h00a_b000, 6);
    finish_query("replay_in_order", 100000);

    span = mem.last_read_cycle - mem.first_read_cycle + 1;
    rate = mem.first_read_cycle < 0 ? 0.0 : real'(mem.records_read) / real'(span);
    goal = 0.9 * real'(replaying < 4 ? replaying : 4);
    figure_rate("replay_in_order_records_per_cycle", rate);
    figure_count("replay_in_order_lanes_replaying", replaying);
    figure_rate("replay_in_order_goal", goal);
    figure_count("replay_in_order_records_read", mem.records_read);
    figure_count("replay_in_order_cycles", span);
    figure_count("replay_in_order_rready_low_cycles", mem.read_waits);
    if (mem.records_read != ref_model::model_spill_records)
      fail($sformatf("%0d valid records read, %0d written", mem.records_read, ref_model::model_spill_records));
    if (rate < goal)
      fail($sformatf("replay rate %0.3f records per cycle with %0d lanes replaying, %0.2f required", rate,
                     replaying, goal));
  endtask

  // sustained spill rate with random level-1 partitions

  task automatic test_spill_random();
    logic [15:0] base = 16'h5e12;
    int  threshold = 64;
    int  spilled = 2048;
    bit  seen [pair_t];
    real rate;
    longint span;

    ref_model::fresh_clear();
    ref_model::build_begin();
    for (int k = 0; k < threshold + spilled; k++)
      for (int l = 0; l < LANES; l++) begin
        pair_t p;
        // kept pairs have set slots of their own, so THRESHOLD is what overflows the lane
        if (k < threshold) p = ref_model::fresh_pair(group_of(base, ref_model::rand_below(256)), l);
        else
          do p = ref_model::aim(group_of(base, ref_model::rand_below(256)), l, -1, ref_model::rand_below(8));
          while (seen.exists(p));
        seen[p] = 1;
        ref_model::build_pair(p);
      end
    ref_model::build_end();
    ref_model::model_query(base, threshold, 6);
    if (ref_model::model_overflow != '1)
      fail("bench: a lane does not overflow in the model");
    for (int l = 0; l < LANES; l++)
      if (ref_model::lane_distinct[l] != threshold + spilled)
        fail($sformatf("bench: lane %0d has %0d distinct pairs", l, ref_model::lane_distinct[l]));

    start_query(threshold, base, 28'h01c_0000, 6);
    while (window_end_cycle < 0 && cycle < 100000) @(posedge clk);

    span = window_end_cycle - window_start_cycle;
    rate = window_start_cycle < 0 || window_end_cycle < 0 ? 0.0
         : real'(window_end_records - window_start_records) / real'(span);
    figure_rate("spill_random_records_per_cycle", rate);
    figure_count("spill_random_window_records", window_end_records - window_start_records);
    figure_count("spill_random_window_cycles", span);
    if (window_start_cycle < 0 || window_end_cycle < 0)
      fail("the spill window never opened or closed");
    else if (window_valid_low != 0)
      fail($sformatf("bench: s_axis_tvalid low for %0d cycles of the window", window_valid_low));
    else if (rate < 3.6)
      fail($sformatf("spill rate %0.3f records per cycle, 3.6 required", rate));

    finish_query("spill_random", 100000);
  endtask

  // STATUS through a core reset during a query

  realtime status_time [$];
  logic [31:0] status_value [$];
  bit      polling;

  task automatic poll_status();
    logic [31:0] value;
    while (polling) begin
      clk_wait(50 + ref_model::rand_below(101));
      ahb.read(REG_STATUS, value);
      status_time.push_back(ahb.last_address_time);
      status_value.push_back(value);
    end
  endtask

  task automatic test_status_reset();
    logic [15:0] base = 16'h3c3c;
    pair_t pool [$];
    realtime fall_time, release_time;
    real bound_ns = (CLEAR_CYCLES + RESET_STAGES) * CLK_PERIOD_NS + SNAPSHOT_AGE_NS;
    real first_ready_ns = -1.0;
    real last_not_ready_ns = -1.0;
    int in_reset = 0, flagged_in_reset = 0, after_release = 0, wrong_after_release = 0;
    int after_bound = 0, wrong_after_bound = 0;
    logic [31:0] flagged_value = '0, wrong_value = '0;

    ref_model::fresh_clear();
    for (int k = 0; k < 32; k++)
      for (int l = 0; l < LANES; l++) pool.push_back(ref_model::fresh_pair(group_of(base, ref_model::rand_below(256)), l));
    ref_model::build_begin();
    for (int i = 0; i < 4 * 8000; i++) ref_model::build_pair(pool[ref_model::rand_below(pool.size())]);
    ref_model::build_end();

    start_query(0, base, 28'h0001_000, 4);
    while (accepted_beats < 200 && cycle < 20000) @(posedge clk);
    if (accepted_beats < 200) fail("the stream did not start");

    polling = 1;
    fork
      poll_status();
      begin
        clk_wait(100 + ref_model::rand_below(100));
        #(DRIVE_SKEW_NS) rst_n = 1'b0;
        fall_time = $realtime;
        clk_wait(1000);
        #(DRIVE_SKEW_NS) rst_n = 1'b1;
        release_time = $realtime;
        clk_wait(800);
        polling = 0;
      end
    join

    // reads from 40 hclk into the reset on; READY must wait for the table clear
    // after the release and then show an idle core
    foreach (status_time[i]) begin
      realtime t = status_time[i];
      logic [31:0] value = status_value[i];
      if (t < fall_time + SNAPSHOT_AGE_NS) continue;
      $display("STATUS %h at %0.1f ns from the fall of rst_n", value, t - fall_time);
      if (t < release_time) begin
        in_reset++;
        if (value[STATUS_READY] !== 1'b0 || value[STATUS_BUSY] !== 1'b0) begin
          if (flagged_in_reset == 0) flagged_value = value;
          flagged_in_reset++;
        end
      end else if (t < release_time + bound_ns) begin
        after_release++;
        if (value[STATUS_READY] === 1'b1 && first_ready_ns < 0) first_ready_ns = t - release_time;
        if (value[STATUS_READY] !== 1'b1) last_not_ready_ns = t - release_time;
        if (value[STATUS_BUSY] !== 1'b0 || (t < release_time + CLEAR_ROWS * CLK_PERIOD_NS && value[STATUS_READY] !== 1'b0))
          wrong_after_release++;
      end else begin
        after_bound++;
        if (value[STATUS_READY] === 1'b1 && first_ready_ns < 0) first_ready_ns = t - release_time;
        if (value !== 32'h10) begin
          if (wrong_after_bound == 0) wrong_value = value;
          wrong_after_bound++;
        end
      end
    end

    figure_count("status_reset_reads_in_reset", in_reset);
    figure_count("status_reset_reads_ready_or_busy_in_reset", flagged_in_reset);
    figure_rate("status_reset_ready_bound_ns", bound_ns);
    figure_rate("status_reset_last_not_ready_read_ns", last_not_ready_ns);
    figure_rate("status_reset_first_ready_read_ns", first_ready_ns);
    figure_count("status_reset_reads_after_bound", after_bound);
    if (in_reset < 3)
      fail($sformatf("bench: only %0d STATUS reads in the reset", in_reset));
    if (after_bound < 2)
      fail($sformatf("bench: only %0d STATUS reads after the bound", after_bound));
    if (flagged_in_reset != 0)
      fail($sformatf("%0d of %0d STATUS reads in rst_n show READY or BUSY (first %h)", flagged_in_reset, in_reset,
                     flagged_value));
    if (wrong_after_release != 0)
      fail($sformatf("%0d STATUS reads after rst_n show BUSY, or READY before the table clear", wrong_after_release));
    if (wrong_after_bound != 0)
      fail($sformatf("%0d of %0d STATUS reads from %0.1f ns after the release are not READY alone (first %h)",
                     wrong_after_bound, after_bound, bound_ns, wrong_value));
  endtask

  // pair counters while the ingress stalls

  bit      stall_on;
  realtime stall_start_time;
  int      stall_checked, stall_wrong;
  logic [31:0] stall_pairs_in, stall_out_of_block;

  // Once the last accepted beat is older than the snapshot age, a read must
  // show exactly the pairs accepted.
  task automatic check_counter(bit outside, logic [31:0] value, realtime asked, inout logic [31:0] last_value);
    string name = outside ? "OUT_OF_BLOCK" : "PAIRS_IN";
    longint unsigned want = outside ? accepted_outside : accepted_pairs;
    if (value < last_value) fail($sformatf("%s went back from %0d to %0d", name, last_value, value));
    if (value > want) fail($sformatf("%s reads %0d with %0d accepted", name, value, want));
    last_value = value;
    if (!stall_on || asked < stall_start_time || asked < last_accept_time + SNAPSHOT_AGE_NS) return;
    stall_checked++;
    if (outside) stall_out_of_block = value;
    else stall_pairs_in = value;
    if (value != want) stall_wrong++;
  endtask

  task automatic poll_counters();
    logic [31:0] value;
    logic [31:0] last_pairs_in = 0, last_out_of_block = 0;
    longint next = hclk_cycle;
    while (polling) begin
      while (hclk_cycle < next) @(posedge hclk);
      next += 10;
      ahb.read(REG_PAIRS_IN, value);
      check_counter(0, value, ahb.last_address_time, last_pairs_in);
      ahb.read(REG_OUT_OF_BLOCK, value);
      check_counter(1, value, ahb.last_address_time, last_out_of_block);
    end
  endtask

  task automatic test_pairs_stall();
    logic [15:0] base = 16'h4a4a;
    int lane = ref_model::rand_below(LANES);
    int partition = ref_model::rand_below(8);
    int stall_cycles = 3000;
    bit seen [pair_t];
    longint unsigned stalled_pairs, stalled_outside;
    logic [31:0] final_pairs_in, final_out_of_block;

    ref_model::build_begin();
    for (int i = 0; i < 600; i++) begin
      pair_t p;
      if (i % 37 == 36) p = outside_pair(base);
      else
        do p = ref_model::aim(group_of(base, ref_model::rand_below(256)), lane, -1, partition);
        while (seen.exists(p));
      seen[p] = 1;
      ref_model::build_pair(p);
    end
    ref_model::build_end();
    ref_model::model_query(base, 1, 6);
    $display("pairs_stall: lane %0d, level-1 partition %0d", lane, partition);

    stall_on = 0;
    stall_checked = 0;
    stall_wrong = 0;
    stall_pairs_in = 0;
    stall_out_of_block = 0;
    start_query(1, base, 28'h0030_000, 6);

    polling = 1;
    fork
      poll_counters();
      begin
        while (first_accept_cycle < 0 && cycle < 20000) @(posedge clk);
        clk_wait(150 + ref_model::rand_below(101));
        mem.stall_writes = 1;
        stall_start_time = $realtime;
        stall_on = 1;
        clk_wait(stall_cycles);
        stalled_pairs = accepted_pairs;
        stalled_outside = accepted_outside;
        stall_on = 0;
        mem.stall_writes = 0;
        hclk_wait(20);
        polling = 0;
      end
    join

    figure_count("pairs_stall_accepted_pairs", stalled_pairs);
    figure_count("pairs_stall_accepted_out_of_block", stalled_outside);
    figure_count("pairs_stall_read_pairs_in", stall_pairs_in);
    figure_count("pairs_stall_read_out_of_block", stall_out_of_block);
    figure_count("pairs_stall_checked_reads", stall_checked);
    figure_count("pairs_stall_wrong_reads", stall_wrong);
    if (stalled_pairs >= ref_model::exp_pairs_in || stall_checked < 10)
      fail($sformatf("bench: the ingress did not stall (%0d pairs accepted, %0d reads checked)", stalled_pairs,
                     stall_checked));
    else if (stall_wrong != 0)
      fail($sformatf("%0d of %0d counter reads in the stall differ from the accepted counts: PAIRS_IN %0d of %0d, OUT_OF_BLOCK %0d of %0d",
                     stall_wrong, stall_checked, stall_pairs_in, stalled_pairs, stall_out_of_block, stalled_outside));

    finish_query("pairs_stall", 100000);
    ahb.read(REG_PAIRS_IN, final_pairs_in);
    ahb.read(REG_OUT_OF_BLOCK, final_out_of_block);
    figure_count("pairs_stall_final_pairs_in", final_pairs_in);
    figure_count("pairs_stall_final_out_of_block", final_out_of_block);
  endtask

  // results held back through a whole drain: every group of the block has a
  // count, and TREADY stays low from the first result beat for STALL_CYCLES,
  // so the packer stops and the drain fills the row queue to its credits;
  // the results must then come out whole and in order

  localparam int STALL_CYCLES = 400;

  task automatic test_results_stall();
    logic [15:0] base = 16'h2d5a;
    longint first_valid_cycle = -1;
    longint valid_low = 0;
    int empty_slots = 0;

    ref_model::fresh_clear();
    ref_model::build_begin();
    for (int g = 0; g < 256; g++) begin
      int pairs = 1 + ref_model::rand_below(3);
      for (int k = 0; k < pairs; k++)
        ref_model::build_pair(ref_model::fresh_pair(group_of(base, g), ref_model::rand_below(LANES)));
    end
    ref_model::build_end();
    ref_model::model_query(base, 0, 6);
    for (int g = 0; g < GROUP_SLOTS; g++) if (ref_model::model_count[g] == 0) empty_slots++;
    if (ref_model::model_overflow != '0 || empty_slots != 0)
      fail($sformatf("bench: the model overflows a lane or leaves %0d group slots empty", empty_slots));

    results.ready_percent = 0;
    start_query(0, base, 28'h0050_000, 6);
    while (first_valid_cycle < 0 && cycle < 40000) begin
      @(posedge clk);
      if (m_axis_tvalid === 1'b1) first_valid_cycle = cycle;
    end
    if (first_valid_cycle < 0) fail("no result beat offered within 40,000 cycles");
    for (int i = 0; i < STALL_CYCLES; i++) begin
      @(posedge clk);
      if (m_axis_tready !== 1'b0) fail("bench: TREADY rose in the stall");
      if (m_axis_tvalid !== 1'b1) valid_low++;
    end
    results.ready_percent = 100;

    figure_count("results_stall_first_beat_cycle", first_valid_cycle);
    figure_count("results_stall_cycles", STALL_CYCLES);
    figure_count("results_stall_tvalid_low_cycles", valid_low);
    if (valid_low != 0) fail($sformatf("TVALID fell for %0d cycles while TREADY was low", valid_low));

    finish_query("results_stall", 100000);
  endtask

  // run

  function automatic longint unsigned text_hash(string s);
    longint unsigned h = 64'hcbf2_9ce4_8422_2325;
    for (int i = 0; i < s.len(); i++) h = (h ^ 64'(s[i])) * 64'h0000_0100_0000_01b3;
    return h;
  endfunction

  initial begin
    int watchdog_us;

    error_count = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    ref_model::gen_state = text_hash(test_name) ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    ingress.rng = ref_model::gen_state ^ 64'h1111;
    results.rng = ref_model::gen_state ^ 64'h2222;
    hclk_phase_ns = 0.05 + real'(ref_model::rand_below(1900)) / 1000.0;
    $display("test %s, seed %0d, %0d lanes, hclk phase %0.3f ns", test_name, seed, LANES, hclk_phase_ns);

    // the longest test ends at about 17 us
    watchdog_us = 200;
    fork
      forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
      begin
        #(hclk_phase_ns);
        forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
      end
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: no verdict after %0d us", watchdog_us));
        verdict();
      end
    join_none

    // both resets at their minimum lengths
    fork
      begin
        repeat (16) @(posedge clk);
        #(DRIVE_SKEW_NS) rst_n = 1'b1;
      end
      begin
        repeat (8) @(posedge hclk);
        #(DRIVE_SKEW_NS) hresetn = 1'b1;
      end
    join
    wait_ready("start-up");

    if (failures == 0)
      case (test_name)
        "replay_in_order": test_replay_in_order();
        "spill_random":    test_spill_random();
        "status_reset":    test_status_reset();
        "pairs_stall":     test_pairs_stall();
        "results_stall":   test_results_stall();
        default:           fail($sformatf("unknown test '%s'", test_name));
      endcase

    clk_wait(10);
    verdict();
  end

endmodule
