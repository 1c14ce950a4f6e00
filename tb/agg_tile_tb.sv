`timescale 1ns/1ps

module agg_tile_tb;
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
  localparam logic [31:0] REG_LANE_OVERFLOW = 32'h2c;

  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_INCOMPLETE = 2;
  localparam int STATUS_DISCARDED = 3;
  localparam int STATUS_READY = 4;

  localparam real HCLK_PERIOD_NS = 2.0;
  localparam int  RST_MIN_CYCLES = 16;
  localparam int  HRST_MIN_CYCLES = 8;
  localparam int  CLEAR_CYCLES = 130;
  localparam int  TAG_CLEAR_CYCLES = 128;
  localparam real SNAPSHOT_AGE_NS = 40 * HCLK_PERIOD_NS;

  real   period_ns;
  real   hclk_phase_ns;
  string test_name;
  int    seed;

  // clocks, resets, test ports
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic scan_en;
  logic test_mode;
  logic [7:0] scan_in;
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
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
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

  axi_mem_model mem (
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

  // core-side port checks
  int  rst_low_cycles;
  int  since_release;
  bit  core_reset_seen;
  int  queries_started;
  int  stream_ends;
  bit  start_uncertain;
  longint cycle;
  longint stream_end_cycle;
  int     read_lanes [$];
  longint read_cycles [$];

  string active_names;

  // valid and ready outputs of the core's ports that are high
  function automatic string active_ports();
    string names = "";
    if (s_axis_tready !== 1'b0) names = {names, " s_axis_tready"};
    if (m_axis_tvalid !== 1'b0) names = {names, " m_axis_tvalid"};
    if (m_axi_awvalid !== 1'b0) names = {names, " m_axi_awvalid"};
    if (m_axi_wvalid !== 1'b0) names = {names, " m_axi_wvalid"};
    if (m_axi_bready !== 1'b0) names = {names, " m_axi_bready"};
    if (m_axi_arvalid !== 1'b0) names = {names, " m_axi_arvalid"};
    if (m_axi_rready !== 1'b0) names = {names, " m_axi_rready"};
    return names;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      rst_low_cycles <= rst_low_cycles + 1;
      since_release <= 0;
      if (rst_low_cycles >= 2) core_reset_seen <= 1'b1;
    end else begin
      rst_low_cycles <= 0;
      if (since_release < 1000000) since_release <= since_release + 1;
    end

    // Quiet ports from the first edge that samples rst_n low until the
    // tables are clear, the reset at time 0 included. The names are taken
    // by assignment, since an initializer in this static block runs once.
    active_names = active_ports();
    if (rst_low_cycles > 0) begin
      if (active_names != "")
        report_error($sformatf("%s high after %0d clk edges with rst_n low", active_names, rst_low_cycles));
    end else if (core_reset_seen && rst_n && since_release < CLEAR_CYCLES) begin
      if (active_names != "")
        report_error($sformatf("%s high %0d cycles after the release of rst_n", active_names, since_release));
    end

    // burst lengths are fixed, valid or not
    if (core_reset_seen && (m_axi_awlen !== 8'd3 || m_axi_arlen !== 8'd3))
      report_error($sformatf("AWLEN %h or ARLEN %h is not 3", m_axi_awlen, m_axi_arlen));

    // DR-3: no stream phase that nobody asked for
    if (core_reset_seen && rst_n && since_release >= CLEAR_CYCLES && s_axis_tready
        && queries_started <= stream_ends && !start_uncertain)
      report_error("s_axis_tready high with no query requested");
    if (rst_n && s_axis_tvalid && s_axis_tready && s_axis_tlast) begin
      stream_ends <= stream_ends + 1;
      stream_end_cycle <= cycle;
    end

    if (!rst_n) lanes_idle = 0;

    // read addresses by lane, for replay timing
    if (rst_n && m_axi_arvalid && m_axi_arready) begin
      read_lanes.push_back(int'(m_axi_arid[6:4]));
      read_cycles.push_back(cycle);
    end
  end

  // configuration of the next START
  int          cfg_threshold;
  logic [15:0] cfg_base;
  logic [27:0] cfg_spill_base;
  int          cfg_capacity;

  // saved expectations, so queries can overlap
  int unsigned sv_exact [4][GROUP_SLOTS];
  int unsigned sv_model [4][GROUP_SLOTS];
  logic [LANES-1:0] sv_lanes [4][GROUP_SLOTS];
  int unsigned sv_pairs_in [4];
  int unsigned sv_oob [4];
  int unsigned sv_spill [4];
  logic [LANES-1:0] sv_overflow [4];
  logic [LANES-1:0] sv_incomplete [4];
  bit          sv_full [4];
  bit          sv_level2 [4];
  logic [15:0] sv_base [4];

  function automatic void save_expect(int k);
    for (int g = 0; g < GROUP_SLOTS; g++) begin
      sv_exact[k][g] = ref_model::exact_count[g];
      sv_model[k][g] = ref_model::model_count[g];
      sv_lanes[k][g] = ref_model::slot_lanes[g];
    end
    sv_pairs_in[k] = ref_model::exp_pairs_in;
    sv_oob[k] = ref_model::exp_out_of_block;
    sv_spill[k] = ref_model::model_spill_records;
    sv_overflow[k] = ref_model::model_overflow;
    sv_incomplete[k] = ref_model::model_lane_incomplete;
    sv_full[k] = ref_model::model_partition_full;
    sv_level2[k] = ref_model::model_level2_overflow;
    sv_base[k] = ref_model::model_group_base;
  endfunction

  function automatic logic [23:0] group_of(logic [15:0] base, int slot);
    return {base, 8'(slot)};
  endfunction

  // basic steps

  task automatic clk_wait(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic hclk_wait(int n);
    repeat (n) @(posedge hclk);
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk);
    #(DRIVE_SKEW_NS) rst_n = 1'b0;
    repeat (cycles) @(posedge clk);
    #(DRIVE_SKEW_NS) rst_n = 1'b1;
  endtask

  task automatic fabric_reset(int cycles);
    @(posedge hclk);
    #(DRIVE_SKEW_NS) hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #(DRIVE_SKEW_NS) hresetn = 1'b1;
  endtask

  task automatic both_resets(int clk_cycles, int hclk_cycles);
    fork
      core_reset(clk_cycles);
      fabric_reset(hclk_cycles);
    join
  endtask

  task automatic read_reg(logic [31:0] addr, output logic [31:0] data);
    ahb.read(addr, data);
  endtask

  task automatic expect_reg(logic [31:0] addr, logic [31:0] want, string what);
    logic [31:0] got;
    ahb.read(addr, got);
    if (got !== want) report_error($sformatf("%s: register %h reads %h, expected %h", what, addr, got, want));
  endtask

  task automatic wait_ready(string what);
    logic [31:0] status;
    for (int i = 0; i < 400; i++) begin
      ahb.read(REG_STATUS, status);
      if (status[STATUS_READY] === 1'b1) begin
        // a snapshot from before rst_n can still show READY, so the lanes
        // count as idle only once their table clear is surely over
        if (status[STATUS_BUSY] === 1'b0 && rst_n && since_release > CLEAR_CYCLES + 8) lanes_idle = 1;
        return;
      end
    end
    report_error($sformatf("%s: READY not set", what));
  endtask

  task automatic configure(int threshold, logic [15:0] base, logic [27:0] spill_base, int capacity);
    cfg_threshold = threshold;
    cfg_base = base;
    cfg_spill_base = spill_base;
    cfg_capacity = capacity;
    ahb.write(REG_THRESHOLD, 32'(threshold));
    ahb.write(REG_GROUP_BASE, 32'(base));
    ahb.write(REG_SPILL_BASE, 32'(spill_base));
    ahb.write(REG_CAPACITY, 32'(capacity));
    mem.begin_query(spill_base, capacity, base);
  endtask

  function automatic void model_current(int k);
    ref_model::model_query(cfg_base, cfg_threshold, cfg_capacity);
    save_expect(k);
  endfunction

  function automatic void send_built();
    foreach (ref_model::build_beats[i]) ingress.push(ref_model::build_beats[i]);
  endfunction

  // DR-5: STATUS right after START shows the new query
  task automatic start_query(string what);
    logic [31:0] status;
    ahb.write(REG_CONTROL, 32'h1);
    queries_started++;
    ahb.read(REG_STATUS, status);
    if (status[STATUS_BUSY] !== 1'b1 || status[STATUS_DONE] !== 1'b0 || status[STATUS_DISCARDED] !== 1'b0)
      report_error($sformatf("%s: STATUS %h right after START, expected BUSY=1 DONE=0 START_DISCARDED=0",
                             what, status));
  endtask

  task automatic wait_results(string what, int timeout_cycles, output bit ok);
    int waited = 0;
    while (results.done_counts.size() == 0 && waited < timeout_cycles) begin
      @(posedge clk);
      waited++;
    end
    ok = results.done_counts.size() != 0;
    if (!ok) report_error($sformatf("%s: no result TLAST within %0d cycles", what, timeout_cycles));
  endtask

  // Checks one query's results and registers against saved expectation k.
  // strict: counts equal the modelled ones even where pairs were lost.
  task automatic finish_query(int k, string what, bit strict = 0, bit spill_model = 0,
                              bit check_overflow = 1, bit check_registers = 1, bit expect_idle = 1,
                              bit wait_done = 1, int timeout_cycles = 100000);
    bit          ok;
    int unsigned n;
    realtime     done_time;
    bit          incomplete;
    logic [LANES-1:0] affected;
    int          previous_slot;
    bit          received [GROUP_SLOTS];
    logic [31:0] status;
    logic [31:0] value;
    logic [4:0]  want_error;

    wait_results(what, timeout_cycles, ok);
    if (!ok) return;
    n = results.done_counts.pop_front();
    done_time = results.done_times.pop_front();

    incomplete = sv_incomplete[k] != '0 || mem.write_errors != 0 || mem.read_errors != 0;
    affected = sv_incomplete[k] | mem.error_lanes;

    // results
    for (int g = 0; g < GROUP_SLOTS; g++) received[g] = 0;
    previous_slot = -1;
    for (int i = 0; i < int'(n); i++) begin
      logic [63:0] r = results.done_results.pop_front();
      int slot = int'(r[39:32]);
      int unsigned count = r[31:0];
      if (r[55:40] != sv_base[k])
        report_error($sformatf("%s: result %h has group block %h, expected %h", what, r, r[55:40], sv_base[k]));
      if (slot <= previous_slot)
        report_error($sformatf("%s: result for slot %0d after slot %0d", what, slot, previous_slot));
      previous_slot = slot;
      received[slot] = 1;
      if (r[57] !== incomplete)
        report_error($sformatf("%s: result %h incomplete flag %0b, expected %0b", what, r, r[57], incomplete));
      if (!incomplete) begin
        if (count != sv_exact[k][slot])
          report_error($sformatf("%s: slot %0d count %0d, expected %0d", what, slot, count, sv_exact[k][slot]));
      end else begin
        if (count > sv_exact[k][slot])
          report_error($sformatf("%s: slot %0d count %0d exceeds the exact %0d", what, slot, count, sv_exact[k][slot]));
        else if ((sv_lanes[k][slot] & affected) == '0 && count != sv_exact[k][slot])
          report_error($sformatf("%s: slot %0d count %0d, expected %0d (no lane of it lost pairs)",
                                 what, slot, count, sv_exact[k][slot]));
        else if (strict && count != sv_model[k][slot])
          report_error($sformatf("%s: slot %0d count %0d, expected %0d after the modelled losses",
                                 what, slot, count, sv_model[k][slot]));
      end
    end
    for (int g = 0; g < GROUP_SLOTS; g++) begin
      if (received[g] || sv_exact[k][g] == 0) continue;
      if (!incomplete || (sv_lanes[k][g] & affected) == '0 || (strict && sv_model[k][g] != 0))
        report_error($sformatf("%s: no result for slot %0d (expected count %0d)", what, g,
                               incomplete ? sv_model[k][g] : sv_exact[k][g]));
    end

    if (!wait_done) return;

    // DONE within the snapshot age of the last result beat
    for (int polls = 0; ; polls++) begin
      ahb.read(REG_STATUS, status);
      if (status[STATUS_DONE] === 1'b1) break;
      if (ahb.last_address_time - done_time > SNAPSHOT_AGE_NS + 8 * period_ns) begin
        report_error($sformatf("%s: DONE not set %0.1f ns after the last result beat", what,
                               ahb.last_address_time - done_time));
        break;
      end
    end
    if (status[STATUS_DONE] === 1'b1) begin
      if (status[STATUS_INCOMPLETE] !== incomplete)
        report_error($sformatf("%s: STATUS %h, INCOMPLETE expected %0b", what, status, incomplete));
      if (expect_idle && status[STATUS_BUSY] !== 1'b0)
        report_error($sformatf("%s: STATUS %h, BUSY set after the query", what, status));
      // every lane has finished and no START is pending
      if (status[STATUS_BUSY] === 1'b0) lanes_idle = 1;
    end

    note($sformatf("%s: %0d results, %0d pairs, %0d records written, %0d read%s", what, n, sv_pairs_in[k],
                   mem.records_written, mem.records_read, incomplete ? ", incomplete" : ""));
    if (!check_registers) return;
    want_error = {sv_level2[k], sv_full[k], mem.read_errors != 0, mem.write_errors != 0, sv_oob[k] != 0};
    expect_reg(REG_ERROR, 32'(want_error), {what, ", ERROR"});
    expect_reg(REG_PAIRS_IN, sv_pairs_in[k], {what, ", PAIRS_IN"});
    expect_reg(REG_OUT_OF_BLOCK, sv_oob[k], {what, ", OUT_OF_BLOCK"});
    expect_reg(REG_SPILL_RECORDS, mem.records_written, {what, ", SPILL_RECORDS against memory"});
    if (spill_model && mem.records_written != sv_spill[k])
      report_error($sformatf("%s: %0d valid records written, %0d expected", what, mem.records_written, sv_spill[k]));
    expect_reg(REG_RESULTS, n, {what, ", RESULTS"});
    if (check_overflow) expect_reg(REG_LANE_OVERFLOW, 32'(sv_overflow[k]), {what, ", LANE_OVERFLOW"});
  endtask

  // whole query: configure, model, send, start, check
  task automatic run_query(string what, int threshold, logic [15:0] base, int capacity,
                           bit strict = 0, bit spill_model = 0);
    configure(threshold, base, 28'(ref_model::rand32()), capacity);
    model_current(0);
    send_built();
    start_query(what);
    finish_query(0, what, strict, spill_model);
  endtask

  // the core's ports stay quiet for a while
  task automatic expect_quiet(string what, int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(posedge clk);
      if (s_axis_tready || m_axis_tvalid || m_axi_awvalid || m_axi_wvalid || m_axi_arvalid) begin
        report_error($sformatf("%s: core port active with no query", what));
        break;
      end
    end
  endtask

  // a short query over every lane, checked exactly
  task automatic small_query(string what, int pairs = 24);
    logic [15:0] base = 16'(ref_model::rand32());
    ref_model::fresh_clear();
    ref_model::build_begin();
    for (int i = 0; i < pairs; i++) ref_model::build_pair(ref_model::fresh_pair(group_of(base, ref_model::rand_below(256)), i % LANES));
    ref_model::build_end();
    run_query(what, 0, base, 4);
  endtask

  // pair pools

  pair_t pool [$];

  // distinct resident pairs, per lane, on set slots of their own
  function automatic void make_pool(logic [15:0] base, int per_lane, int narrow_percent);
    pool.delete();
    ref_model::fresh_clear();
    for (int i = 0; i < per_lane; i++)
      for (int l = 0; l < LANES; l++) begin
        int g = ref_model::chance(narrow_percent) ? ref_model::rand_below(32) : ref_model::rand_below(256);
        pool.push_back(ref_model::fresh_pair(group_of(base, g), l));
      end
  endfunction

  function automatic pair_t out_of_block(logic [15:0] base);
    logic [15:0] other;
    do other = 16'(ref_model::rand32()); while (other == base);
    return {other, 8'(ref_model::rand32()), ref_model::rand32()};
  endfunction

  // run 1: sustained resident load, throughput and power activity

  task automatic test_workload();
    logic [15:0] base = 16'h5a3c;
    int beats = 3600;
    real rate;
    longint span;

    make_pool(base, 96, 40);
    ref_model::build_begin();
    for (int i = 0; i < beats * 4; i++) begin
      if (ref_model::chance(1)) ref_model::build_pair(out_of_block(base));
      else if (ref_model::chance(25)) ref_model::build_pair(pool[ref_model::rand_below(64)]);
      else ref_model::build_pair(pool[ref_model::rand_below(pool.size())]);
    end
    ref_model::build_end();

    results.ready_percent = 85;
    ingress.clear_figures();
    run_query("workload", 0, base, 4);

    span = ingress.last_accept_cycle - ingress.first_accept_cycle + 1;
    rate = real'(ingress.pairs_accepted) / real'(span);
    if (ingress.valid_low_cycles != 0)
      report_error("workload: TVALID dropped during the measurement window");
    if (ref_model::model_overflow != '0)
      report_error("bench: the workload pool overflowed a lane in the model");
    $display("FIGURE resident_pairs_per_cycle %0.3f", rate);
    if (rate < 4.0)
      report_error($sformatf("workload: %0.3f pairs per cycle while resident, 4.0 required", rate));
  endtask

  // run 4: duplicates, hot pairs and the filter

  task automatic hot_query(string what, logic [15:0] base, int beats, bit every_second, real floor);
    pair_t hot = pool[ref_model::rand_below(pool.size())];
    real rate;
    ref_model::build_begin();
    for (int b = 0; b < beats; b++) begin
      int slot = ref_model::rand_below(4);
      for (int i = 0; i < 4; i++) begin
        bit place = every_second ? (b % 2 == 0 && i == slot) : ref_model::chance(20);
        ref_model::build_pair(place ? hot : pool[ref_model::rand_below(pool.size())]);
      end
    end
    ref_model::build_end();
    ingress.clear_figures();
    run_query(what, 0, base, 4);
    rate = real'(ingress.pairs_accepted) / real'(ingress.last_accept_cycle - ingress.first_accept_cycle + 1);
    $display("%s: %0.3f pairs per cycle", what, rate);
    // DR-9
    if (rate < floor)
      report_error($sformatf("%s: %0.3f pairs per cycle, at least %0.1f required", what, rate, floor));
  endtask

  task automatic test_dups();
    logic [15:0] base = 16'h0d0d;
    pair_t p, q, r;
    int lane;

    make_pool(base, 48, 0);

    // DR-9: runs of one pair, copies within and across beats
    ref_model::build_begin();
    p = pool[0];
    q = pool[1];
    r = pool[2];
    for (int b = 0; b < 20; b++) for (int i = 0; i < 4; i++) ref_model::build_pair(p);
    ref_model::build_pair(q); ref_model::build_pair(r); ref_model::build_pair(q); ref_model::build_pair(pool[3]);
    ref_model::build_pair(pool[4]); ref_model::build_pair(r); ref_model::build_pair(pool[5]); ref_model::build_pair(r);
    for (int b = 0; b < 200; b++) begin
      for (int i = 0; i < 4; i++) begin
        int pick = ref_model::rand_below(6);
        ref_model::build_pair(pick == 0 ? p : pick == 1 ? q : pool[ref_model::rand_below(pool.size())]);
      end
    end
    for (int b = 0; b < 30; b++) begin
      ref_model::build_pair(pool[b]); ref_model::build_pair(pool[b]); ref_model::build_pair(pool[b + 1]); ref_model::build_pair(pool[b]);
    end
    ref_model::build_end();
    run_query("dups: repeated pairs", 0, base, 4, 0, 1);

    // DR-9 rate bounds
    hot_query("dups: hot pair at 20%", base, 800, 0, 3.9);
    hot_query("dups: hot pair in every second beat", base, 800, 1, 3.6);

    // the last stream beat holds a spilled pair that the replay brings back
    ref_model::fresh_clear();
    lane = ref_model::rand_below(LANES);
    ref_model::build_begin();
    begin
      pair_t resident_a = ref_model::fresh_pair(group_of(base, 10), lane, 1);
      pair_t resident_b = ref_model::fresh_pair(group_of(base, 11), lane, 1);
      pair_t spilled_s = ref_model::fresh_pair(group_of(base, 12), lane, 1);
      pair_t spilled_p = ref_model::fresh_pair(group_of(base, 13), lane, 0);
      pair_t others [$];
      for (int l = 0; l < LANES; l++) if (l != lane) others.push_back(ref_model::fresh_pair(group_of(base, 20 + l), l));
      ref_model::build_pair(resident_a); ref_model::build_pair(resident_b); ref_model::build_pair(others[0]); ref_model::build_pair(others[1]);
      ref_model::build_pair(spilled_s); ref_model::build_pair(spilled_p); ref_model::build_pair(others[2]); ref_model::build_pair(others[3]);
      ref_model::build_pair(others[4 % others.size()]); ref_model::build_pair(others[5 % others.size()]);
      ref_model::build_pair(others[6 % others.size()]); ref_model::build_hole();
      ref_model::build_pair(spilled_p); ref_model::build_pair(others[0]); ref_model::build_pair(others[1]); ref_model::build_pair(resident_a);
      ref_model::build_end();
    end
    run_query("dups: replay after the same pair in the last beat", 2, base, 2, 1, 1);

    // the same pair ends one query and starts the next
    ref_model::fresh_clear();
    p = ref_model::fresh_pair(group_of(base, 99), ref_model::rand_below(LANES));
    ref_model::build_begin();
    for (int i = 0; i < 11; i++) ref_model::build_pair(ref_model::fresh_pair(group_of(base, 98), i % LANES));
    ref_model::build_pair(p);
    ref_model::build_end();
    run_query("dups: pair at the end of a query", 0, base, 4);
    ref_model::build_begin();
    ref_model::build_pair(p);
    for (int i = 0; i < 7; i++) ref_model::build_pair(ref_model::fresh_pair(group_of(base, 97), i % LANES));
    ref_model::build_end();
    run_query("dups: same pair at the start of the next", 0, base, 4);
  endtask

  // run 2: one level of replay, spill and replay rates

  // one spill1 query; in_order makes the memory return every read burst whole, in the order of the addresses
  task automatic spill1_query(string what, bit in_order, output real spill_rate, output real replay_rate,
                              output int replaying);
    logic [15:0] base = 16'h7100;
    int per_lane = 448;
    int threshold = 64;
    longint start_cycle, end_cycle;
    int unsigned start_records, end_records;
    int unsigned ends_before;

    ref_model::fresh_clear();
    ref_model::build_begin();
    // spilled pairs fill whole bursts: 48 records in each partition
    for (int k = 0; k < per_lane; k++)
      for (int l = 0; l < LANES; l++)
        ref_model::build_pair(ref_model::fresh_pair(group_of(base, ref_model::rand_below(256)), l, k < threshold ? ref_model::rand_below(8) : (k - threshold) % 8));
    ref_model::build_end();

    mem.b_latency_min = 8;
    mem.b_latency_max = 24;
    mem.r_latency_min = 8;
    mem.r_latency_max = 24;
    mem.r_in_order = in_order;
    configure(threshold, base, 28'h00a_b000, 3);
    model_current(0);
    ingress.clear_figures();
    send_built();
    ends_before = ingress.queries_ended;
    start_query(what);

    // every lane has overflowed well before beat 200
    wait (ingress.beats_accepted >= 200);
    @(posedge clk);
    start_cycle = cycle;
    start_records = mem.records_written;
    wait (ingress.queries_ended > ends_before);
    @(posedge clk);
    end_cycle = cycle;
    end_records = mem.records_written;

    finish_query(0, what, 1, 1);
    spill_rate = real'(end_records - start_records) / real'(end_cycle - start_cycle);
    replay_rate = real'(mem.records_read) / real'(mem.last_read_cycle - mem.first_read_cycle + 1);
    replaying = $countones(sv_overflow[0]);
    if (sv_overflow[0] != '1) report_error($sformatf("bench: %s did not overflow every lane in the model", what));
    mem.defaults();
  endtask

  task automatic test_spill1();
    real spill_rate, replay_rate, in_order_spill_rate, in_order_rate;
    int replaying;

    spill1_query("spill1", 0, spill_rate, replay_rate, replaying);
    // the window includes the staging fill, so this figure measures buffering and carries no goal (DR-21)
    $display("FIGURE spill_window_records_per_cycle %0.3f", spill_rate);
    $display("FIGURE replay_records_per_cycle %0.3f", replay_rate);
    $display("spill1: %0d lanes replaying, bound %0d records per cycle", replaying, replaying < 4 ? replaying : 4);
    // the order in which read data of different lanes return is free, so the bound holds for whole bursts in order too
    spill1_query("spill1, reads in order", 1, in_order_spill_rate, in_order_rate, replaying);
    $display("FIGURE replay_in_order_records_per_cycle %0.3f", in_order_rate);
    // DR-2: both rates are held to their bounds (3.6 records per cycle) by
    // the sign-off goals on these figures, so the run's function checks
    // stay usable for coverage and mutants while a rate misses
    if (spill_rate < 3.6)
      $display("spill1: %0.3f records per cycle spilled, below the bound of 3.6", spill_rate);
    if (replay_rate < 0.9 * (replaying < 4 ? replaying : 4))
      $display("spill1: %0.3f records per cycle replayed, below 90%% of the bound", replay_rate);
    if (in_order_rate < 0.9 * (replaying < 4 ? replaying : 4))
      $display("spill1: %0.3f records per cycle replayed with reads in order, below 90%% of the bound", in_order_rate);
  endtask

  // run 13: sustained spill rate with every staging buffer full

  // valid records seen on the write data channel
  longint unsigned write_records;

  always @(posedge clk) begin
    if (!rst_n) write_records <= 0;
    else if (m_axi_wvalid && m_axi_wready)
      write_records <= write_records + $countones({m_axi_wdata[248], m_axi_wdata[184], m_axi_wdata[120], m_axi_wdata[56]});
  end

  // Every lane overflows on its fifth pair, whose window is full, and spills
  // all later pairs. Within a partition each spilled pair has a set slot of
  // its own, even slots first and odd ones after, so the replay puts every
  // pair in its home slot and never overflows.
  localparam int SUSTAINED_RECORDS = 2048;

  task automatic sustained_query(string what, string figure, string ingress_figure, logic [15:0] base, int records,
                                 bit random_partitions);
    // Fixed arrays only: in Verilator 5.046 the queues of an unpacked array
    // declared in a task share one queue, which gave every lane lane 0's
    // partitions and slots.
    int slot_order [LANES][8][SET_SLOTS];
    int used [LANES][8];
    int part [LANES][SUSTAINED_RECORDS];
    int home [LANES][SUSTAINED_RECORDS];
    longint start_cycle, end_cycle;
    longint unsigned start_records, end_records, query_records;
    longint unsigned start_pairs, end_pairs;
    int unsigned ends_before;
    real rate;

    // even slots in random order, then odd slots in random order
    for (int l = 0; l < LANES; l++)
      for (int p = 0; p < 8; p++) begin
        used[l][p] = 0;
        for (int s = 0; s < SET_SLOTS / 2; s++) begin
          slot_order[l][p][s] = 2 * s;
          slot_order[l][p][SET_SLOTS / 2 + s] = 2 * s + 1;
        end
        for (int half = 0; half < SET_SLOTS; half += SET_SLOTS / 2)
          for (int i = SET_SLOTS / 2 - 1; i > 0; i--) begin
            int j = ref_model::rand_below(i + 1);
            int t = slot_order[l][p][half + i];
            slot_order[l][p][half + i] = slot_order[l][p][half + j];
            slot_order[l][p][half + j] = t;
          end
      end

    if (records > SUSTAINED_RECORDS) begin
      report_error($sformatf("bench: %s has more than %0d records a lane", what, SUSTAINED_RECORDS));
      return;
    end
    for (int l = 0; l < LANES; l++)
      for (int k = 0; k < records; k++) begin
        int p = random_partitions ? ref_model::rand_below(8) : k % 8;
        if (used[l][p] == SET_SLOTS) begin
          report_error($sformatf("bench: %s has more than %0d records in one partition", what, SET_SLOTS));
          return;
        end
        part[l][k] = p;
        home[l][k] = slot_order[l][p][used[l][p]];
        used[l][p]++;
      end

    // four resident pairs fill the window of the lane's first spilled pair
    ref_model::build_begin();
    for (int i = 0; i < 4; i++)
      for (int l = 0; l < LANES; l++)
        ref_model::build_pair(ref_model::aim(group_of(base, ref_model::rand_below(256)), l, home[l][0]));
    for (int k = 0; k < records; k++)
      for (int l = 0; l < LANES; l++)
        ref_model::build_pair(ref_model::aim(group_of(base, ref_model::rand_below(256)), l, home[l][k], part[l][k]));
    ref_model::build_end();

    mem.b_latency_min = 8;
    mem.b_latency_max = 24;
    mem.r_latency_min = 8;
    mem.r_latency_max = 24;
    configure(0, base, 28'h01c_0000, 5);
    model_current(0);
    for (int l = 0; l < LANES; l++)
      if (ref_model::lane_distinct[l] != records + 4)
        report_error($sformatf("bench: %s has %0d distinct pairs in lane %0d", what, ref_model::lane_distinct[l], l));
    if (sv_overflow[0] != '1 || ref_model::model_window_full != '1 || ref_model::model_replays != 8 * LANES
        || ref_model::model_level2_replays != 0 || sv_spill[0] != records * LANES || sv_incomplete[0] != '0)
      report_error($sformatf("bench: %s is not as planned in the model", what));

    send_built();
    ends_before = ingress.queries_ended;
    query_records = write_records;
    start_query(what);

    wait (write_records - query_records >= 1000);
    @(posedge clk);
    start_cycle = cycle;
    start_records = write_records;
    start_pairs = ingress.pairs_accepted;
    wait (ingress.queries_ended > ends_before);
    @(posedge clk);
    end_cycle = cycle;
    end_records = write_records;
    end_pairs = ingress.pairs_accepted;

    finish_query(0, what, 1, 1);
    rate = real'(end_records - start_records) / real'(end_cycle - start_cycle);
    note($sformatf("%s: %0d records in %0d cycles, from record %0d to the end of the input", what,
                   end_records - start_records, end_cycle - start_cycle, start_records - query_records));
    $display("FIGURE %s %0.3f", figure, rate);
    if (ingress_figure != "")
      $display("FIGURE %s %0.3f", ingress_figure, real'(end_pairs - start_pairs) / real'(end_cycle - start_cycle));
    // DR-2: a rate below the bound is reported but not failed, as in spill1
    if (rate < 3.6)
      $display("%s: %0.3f records per cycle spilled, below the bound of 3.6", what, rate);
    mem.defaults();
  endtask

  task automatic test_spill_sustained();
    sustained_query("spill_sustained: partitions in turn", "spill_sustained_records_per_cycle",
                    "spill_ingress_pairs_per_cycle", 16'h5e11, 2048, 0);
    sustained_query("spill_sustained: random partitions", "spill_random_records_per_cycle", "", 16'h5e12, 2048, 1);
  endtask

  // run 3: two levels, level-2 overflow, full region

  task automatic test_spill2();
    logic [15:0] base = 16'h2222;

    // two levels, exact
    ref_model::fresh_clear();
    ref_model::build_begin();
    for (int k = 0; k < 80; k++) begin
      ref_model::build_pair(ref_model::fresh_pair(group_of(base, ref_model::rand_below(64)), 0, 3, k % 8));
      if (k < 30) for (int l = 1; l < LANES; l++) ref_model::build_pair(ref_model::fresh_pair(group_of(base, 64 + ref_model::rand_below(192)), l));
    end
    ref_model::build_end();
    run_query("spill2: two levels", 16, base, 4, 1, 1);
    if (ref_model::model_level2_replays == 0) report_error("bench: spill2 produced no level-2 replay in the model");

    // a level-2 replay overflows: each phase keeps THRESHOLD pairs of lane 2
    ref_model::fresh_clear();
    ref_model::build_begin();
    for (int k = 0; k < 40; k++) begin
      ref_model::build_pair(ref_model::fresh_pair(group_of(base, 77), 2, 5, 1));
      if (k < 3) for (int l = 0; l < LANES; l++) if (l != 2) ref_model::build_pair(ref_model::fresh_pair(group_of(base, 100 + l), l));
    end
    ref_model::build_end();
    run_query("spill2: level-2 overflow", 4, base, 4, 1, 1);
    if (!ref_model::model_level2_overflow || ref_model::model_count[77] != 12)
      report_error("bench: spill2 level-2 case is not as planned in the model");

    // a region of one burst: the later bursts of partition 2 are dropped
    ref_model::fresh_clear();
    ref_model::build_begin();
    for (int k = 0; k < 60; k++) begin
      ref_model::build_pair(ref_model::fresh_pair(group_of(base, 150), 5, 2, k % 8));
      if (k < 4) for (int l = 0; l < LANES; l++) if (l != 5) ref_model::build_pair(ref_model::fresh_pair(group_of(base, 160 + l), l));
    end
    ref_model::build_end();
    run_query("spill2: full region", 8, base, 0, 1, 1);
    if (!ref_model::model_partition_full || ref_model::model_count[150] != 24)
      report_error("bench: spill2 full-region case is not as planned in the model");

    // flags clear again
    small_query("spill2: clean query after losses");
  endtask

  // run 14: two lanes each replay level 2 after more than one level-1
  // partition in one query

  task automatic test_level2_twice();
    logic [15:0] base = 16'h2c2c;
    int threshold = 16;
    // lane 0 always takes part because the lane partition's bench checks
    // that instance
    int lane_a = 0;
    int lane_b = 1 + ref_model::rand_below(LANES - 1);
    logic [LANES-1:0] planned = (LANES'(1) << lane_a) | (LANES'(1) << lane_b);
    pair_t spilled [$];

    ref_model::fresh_clear();
    ref_model::build_begin();

    // resident pairs up to THRESHOLD, a few in every other lane
    for (int k = 0; k < threshold; k++) begin
      ref_model::build_pair(ref_model::fresh_pair(group_of(base, ref_model::rand_below(256)), lane_a));
      ref_model::build_pair(ref_model::fresh_pair(group_of(base, ref_model::rand_below(256)), lane_b));
    end
    for (int l = 0; l < LANES; l++)
      if (l != lane_a && l != lane_b)
        for (int k = 0; k < 3; k++) ref_model::build_pair(ref_model::fresh_pair(group_of(base, ref_model::rand_below(256)), l));

    // Each sequence reuses level-2 partitions of the one before, so a
    // burst count left over from the earlier sequence replays its pairs
    // a second time.
    for (int k = 0; k < 40; k++) begin
      spilled.push_back(ref_model::fresh_pair(group_of(base, ref_model::rand_below(256)), lane_a, 0, k % 4));
      spilled.push_back(ref_model::fresh_pair(group_of(base, ref_model::rand_below(256)), lane_a, 1, k % 6));
      spilled.push_back(ref_model::fresh_pair(group_of(base, ref_model::rand_below(256)), lane_a, 5, 2 + k % 5));
      if (k < 36)
        spilled.push_back(ref_model::fresh_pair(group_of(base, ref_model::rand_below(256)), lane_b, 3, k % 8));
      if (k < 30)
        spilled.push_back(ref_model::fresh_pair(group_of(base, ref_model::rand_below(256)), lane_b, 6, 7 - k % 3));
    end
    foreach (spilled[i]) ref_model::build_pair(spilled[i]);

    // copies well behind the originals, so the filter passes them
    foreach (spilled[i]) if (i % 7 == 3) ref_model::build_pair(spilled[i]);
    ref_model::build_end();

    configure(threshold, base, 28'(ref_model::rand32()), 4);
    model_current(0);
    if (ref_model::lane_level2_sequences[lane_a] != 3 || ref_model::lane_level2_sequences[lane_b] != 2
        || sv_overflow[0] != planned || sv_incomplete[0] != '0 || sv_level2[0] || sv_full[0])
      report_error($sformatf("bench: level2_twice is not as planned in the model (%0d and %0d level-2 sequences)",
                             ref_model::lane_level2_sequences[lane_a], ref_model::lane_level2_sequences[lane_b]));
    for (int i = 0; i < 3; i++) begin
      logic [7:0] regions = ref_model::level2_regions[lane_a][i];
      if ($countones(regions) < 3 || (i > 0 && (regions & ref_model::level2_regions[lane_a][i - 1]) == '0))
        report_error($sformatf("bench: level2_twice sequence %0d of lane %0d replays level-2 regions %b",
                               i, lane_a, regions));
    end
    if ((ref_model::level2_regions[lane_b][0] & ref_model::level2_regions[lane_b][1]) == '0)
      report_error($sformatf("bench: level2_twice sequences of lane %0d share no level-2 region", lane_b));
    note($sformatf("level2_twice: lanes %0d and %0d, %0d level-1 and %0d level-2 replays in the model",
                   lane_a, lane_b, ref_model::model_replays, ref_model::model_level2_replays));

    send_built();
    start_query("level2_twice");
    finish_query(0, "level2_twice", 1, 1);

    // nothing carries into the next query
    small_query("level2_twice: clean query after");
  endtask

  // run 3, continued: one region of 16,385 bursts, so the replay request
  // needs bit 14 of its burst count. Lane 0 overflows on its fifth pair and
  // spills every later pair into level-1 partition 3. The spilled pairs
  // have set slots 32 apart, so each replay set takes them all and never
  // overflows, and pairs that occur only in the last burst show whether
  // every burst was read back.

  task automatic test_long_region();
    logic [15:0] base = 16'h3e3e;
    int lane = 0;
    int partition = 3;
    int cycled = 16;
    int late = 8;
    int bursts = 16385;
    int records = 16 * bursts;
    int region_id = lane * 16 + partition;
    pair_t spilled [$];
    pair_t last_pairs [$];
    longint start_cycle;

    ref_model::fresh_clear();
    for (int i = 0; i < cycled; i++)
      spilled.push_back(ref_model::aim(group_of(base, 100 + i), lane, 32 * i + 8, partition));
    for (int i = 0; i < late; i++)
      last_pairs.push_back(ref_model::aim(group_of(base, 140 + i), lane, 32 * (cycled - late + i) + 20, partition));

    ref_model::build_begin();
    for (int i = 0; i < 4; i++) ref_model::build_pair(ref_model::aim(group_of(base, 90 + i), lane, 8));
    // copies of a pair sit four beats apart, beyond the duplicate filter
    for (int k = 0; k < records - late; k++) ref_model::build_pair(spilled[k % cycled]);
    foreach (last_pairs[i]) ref_model::build_pair(last_pairs[i]);
    ref_model::build_end();

    configure(0, base, 28'h0040_000, 15);
    model_current(0);
    if (sv_overflow[0] != (LANES'(1) << lane) || sv_spill[0] != records || ref_model::model_replays != 1
        || ref_model::model_level2_replays != 0 || sv_incomplete[0] != '0)
      report_error($sformatf("bench: long_region is not as planned in the model (%0d records, %0d replays)",
                             sv_spill[0], ref_model::model_replays));
    start_cycle = cycle;
    send_built();
    start_query("long_region");
    finish_query(0, "long_region", 1, 1, 1, 1, 1, 1, 1000000);
    if (mem.stored[region_id] != bursts || mem.read_next[region_id] != bursts)
      report_error($sformatf("long_region: lane %0d region %0d has %0d bursts written and %0d read, %0d expected",
                             lane, partition, mem.stored[region_id], mem.read_next[region_id], bursts));
    note($sformatf("long_region: %0d records of lane %0d spilled and replayed in %0d cycles", records, lane,
                   cycle - start_cycle));
  endtask

  // run 5: group slots and the group block

  // DR-1

  task automatic test_groups();
    logic [15:0] base = 16'hbeef;
    pair_t p;
    pair_t window [$];

    ref_model::fresh_clear();
    // keep fresh pairs away from the window test of lane 2
    for (int s = 505; s < 512; s++) ref_model::slot_taken[2][s] = 1;
    for (int s = 0; s < 7; s++) ref_model::slot_taken[2][s] = 1;
    ref_model::build_begin();
    // all 256 slots
    for (int g = 0; g < 256; g++)
      for (int c = 0; c <= g % 5; c++) ref_model::build_pair(ref_model::fresh_pair(group_of(base, g), ref_model::rand_below(LANES)));
    // one group in every lane
    for (int l = 0; l < LANES; l++) for (int c = 0; c < 3; c++) ref_model::build_pair(ref_model::fresh_pair(group_of(base, 7), l));
    ref_model::build_flush();
    // back-to-back pairs of different groups in lane 3
    for (int b = 0; b < 6; b++)
      for (int i = 0; i < 4; i++) ref_model::build_pair(ref_model::fresh_pair(group_of(base, (b * 4 + i) * 9 % 256), 3));
    // back-to-back pairs of one group slot in lane 6
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 4; i++) ref_model::build_pair(ref_model::fresh_pair(group_of(base, 200), 6));
    // copies of a pair in consecutive lane cycles: the backlog of lane 1
    // puts the two copies next to each other in its queue
    ref_model::build_flush();
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 4; i++) ref_model::build_pair(ref_model::fresh_pair(group_of(base, 30 + b), 1));
    p = ref_model::fresh_pair(group_of(base, 40), 1);
    ref_model::build_pair(ref_model::fresh_pair(group_of(base, 41), 0)); ref_model::build_pair(ref_model::fresh_pair(group_of(base, 41), 2));
    ref_model::build_pair(ref_model::fresh_pair(group_of(base, 41), 4)); ref_model::build_pair(p);
    ref_model::build_pair(ref_model::fresh_pair(group_of(base, 42), 0)); ref_model::build_pair(ref_model::fresh_pair(group_of(base, 42), 2));
    ref_model::build_pair(ref_model::fresh_pair(group_of(base, 42), 5)); ref_model::build_pair(ref_model::fresh_pair(group_of(base, 42), LANES - 1));
    ref_model::build_pair(p); ref_model::build_pair(ref_model::fresh_pair(group_of(base, 43), 3));
    ref_model::build_pair(ref_model::fresh_pair(group_of(base, 43), 5)); ref_model::build_pair(ref_model::fresh_pair(group_of(base, 43), 6));
    // pairs of one set window in consecutive beats, lane 2; the windows
    // wrap around the end of the set
    window.push_back(ref_model::aim(group_of(base, 50), 2, 509));
    window.push_back(ref_model::aim(group_of(base, 51), 2, 510));
    window.push_back(ref_model::aim(group_of(base, 52), 2, 511));
    window.push_back(ref_model::aim(group_of(base, 53), 2, 509));
    window.push_back(ref_model::aim(group_of(base, 54), 2, 0));
    window.push_back(ref_model::aim(group_of(base, 55), 2, 1));
    ref_model::build_flush();
    foreach (window[i]) begin
      ref_model::build_pair(window[i]);
      ref_model::build_pair(ref_model::fresh_pair(group_of(base, 60), 0));
      ref_model::build_pair(ref_model::fresh_pair(group_of(base, 60), 4));
      ref_model::build_pair(ref_model::fresh_pair(group_of(base, 60), 6));
    end
    // the same window back to back within beats
    ref_model::build_pair(window[5]); ref_model::build_pair(window[0]); ref_model::build_pair(window[3]); ref_model::build_pair(window[4]);
    // out of the block
    for (int i = 0; i < 20; i++) ref_model::build_pair(out_of_block(base));
    ref_model::build_pair({base + 16'd1, 8'd5, ref_model::rand32()});
    ref_model::build_pair({base - 16'd1, 8'd5, ref_model::rand32()});
    ref_model::build_end();

    results.ready_percent = 40;
    run_query("groups: all slots", 0, base, 4);
    if (ref_model::model_window_full != '0) report_error("bench: the groups query filled a window in the model");
    results.ready_percent = 100;

    // every lane fills four windows, one starting in each bank, and then
    // sees every pair again
    ref_model::fresh_clear();
    ref_model::build_begin();
    begin
      pair_t filled [$];
      for (int l = 0; l < LANES; l++)
        for (int bank = 0; bank < 4; bank++)
          for (int i = 0; i < 4; i++) begin
            pair_t q = ref_model::aim(group_of(base, 64 + 4 * bank + i), l, 128 * bank + 8 + bank);
            ref_model::slot_taken[l][128 * bank + 8 + bank + i] = 1;
            filled.push_back(q);
            ref_model::build_pair(q);
          end
      ref_model::build_flush();
      for (int i = 0; i < 8; i++) ref_model::build_pair(ref_model::fresh_pair(group_of(base, 200), i % LANES));
      foreach (filled[i]) ref_model::build_pair(filled[(i * 5) % filled.size()]);
    end
    ref_model::build_end();
    run_query("groups: full windows in every lane", 0, base, 4, 0, 1);
    if (ref_model::model_overflow != '0) report_error("bench: the full windows overflowed in the model");

    // pairs whose lane changes when one bit of h[31:16] flips, each sent
    // once in every slot of a beat, so one hasher's wrong bit counts a
    // pair in two lanes
    ref_model::fresh_clear();
    ref_model::build_begin();
    begin
      pair_t crossing [$];
      for (int bit_index = 0; bit_index < 16; bit_index++)
        for (int value_bit = 0; value_bit < 2; value_bit++) begin
          int found = -1;
          for (int l = 1; l < LANES && found < 0; l++) begin
            int boundary = (l * 65536 + LANES - 1) / LANES;
            for (int v = boundary - (1 << bit_index); v < boundary + (1 << bit_index) && found < 0; v++)
              if (v >= 0 && v < 65536 && ((v >> bit_index) & 1) == value_bit
                  && hash_lane({16'(v), 16'd0}) != hash_lane({16'(v ^ (1 << bit_index)), 16'd0}))
                found = v;
          end
          if (found < 0) report_error($sformatf("bench: no lane boundary pair for bit %0d", bit_index));
          else crossing.push_back(ref_model::aim_pair(group_of(base, 2 * bit_index + value_bit), ref_model::rand32(),
                                                  32'hffff_0000, {16'(found), 16'd0}));
        end
      for (int round = 0; round < 4; round++)
        for (int b = 0; b < crossing.size() / 4; b++)
          for (int i = 0; i < 4; i++) ref_model::build_pair(crossing[4 * b + (i + round) % 4]);
    end
    ref_model::build_end();
    run_query("groups: lane boundaries", 0, base, 4, 0, 1);

    // another block: pairs of the first block are now outside it
    ref_model::fresh_clear();
    ref_model::build_begin();
    for (int i = 0; i < 40; i++) ref_model::build_pair(ref_model::fresh_pair(group_of(base, i), i % LANES));
    for (int i = 0; i < 40; i++) ref_model::build_pair(ref_model::fresh_pair(group_of(16'h0001, i), i % LANES));
    ref_model::build_end();
    run_query("groups: block 0001", 0, 16'h0001, 4);

    // nothing counted: a single empty beat with TLAST
    ref_model::build_begin();
    for (int i = 0; i < 9; i++) ref_model::build_pair(out_of_block(16'h0002));
    ref_model::build_end(1);
    run_query("groups: no counted pair", 0, 16'h0002, 4);

    begin
      logic [LANES-1:0] first_round = '0;
      int offset = ref_model::rand_below(2);
      for (int l = 0; l < LANES; l++) first_round[l] = (l + offset) % 2 == 0;
      tag_wrap(first_round, "tags");
      tag_wrap(~first_round, "tags, lanes swapped");
    end
  endtask

  // table tags wrap from 255 to 1: the query tag at the 256th query after
  // rst_n, and the generation of each lane either in a replay or at a query
  // start. The run does this twice with the lanes' roles swapped, so every
  // lane wraps its generation both ways.

  // cycles from the end of a START write to the stream opening
  task automatic start_measured(string what, output int delay);
    ahb.write(REG_CONTROL, 32'h1);
    queries_started++;
    delay = 0;
    while (!s_axis_tready && delay < 2000) begin
      @(posedge clk);
      delay++;
    end
    if (!s_axis_tready) report_error($sformatf("%s: stream not open %0d cycles after START", what, delay));
  endtask

  // cycles from the last stream beat to each lane's first read address
  function automatic void replay_delays(output int delay [LANES]);
    for (int l = 0; l < LANES; l++) delay[l] = -1;
    foreach (read_lanes[i])
      if (read_lanes[i] < LANES && delay[read_lanes[i]] < 0)
        delay[read_lanes[i]] = int'(read_cycles[i] - stream_end_cycle);
  endfunction

  function automatic void clear_reads();
    read_lanes.delete();
    read_cycles.delete();
  endfunction

  function automatic void keep_first_slots(pair_t first_pairs [LANES][4]);
    for (int l = 0; l < LANES; l++)
      for (int s = 0; s < SET_SLOTS; s++) ref_model::slot_taken[l][s] = 0;
    for (int l = 0; l < LANES; l++)
      for (int i = 0; i < 4; i++) ref_model::slot_taken[l][ref_model::pair_set_slot(first_pairs[l][i])] = 1;
  endfunction

  task automatic set_threshold(int threshold);
    cfg_threshold = threshold;
    ahb.write(REG_THRESHOLD, 32'(threshold));
    mem.begin_query(cfg_spill_base, cfg_capacity, cfg_base);
  endtask

  task automatic tag_wrap(logic [LANES-1:0] replay_lanes, string round);
    logic [15:0] base = 16'h7a6b;
    int normal_delay, wrap_delay;
    int early_replay [LANES];
    int wrap_replay [LANES];
    pair_t first_pairs [LANES][4];
    string what;

    core_reset(RST_MIN_CYCLES);
    wait_ready({round, ": after rst_n"});
    configure(0, base, 28'(ref_model::rand32()), 4);

    // query 1: four pairs a lane on group slots of their own, those of the
    // replay lanes in one level-1 partition; tag 1 and generation 1
    ref_model::fresh_clear();
    ref_model::build_begin();
    for (int l = 0; l < LANES; l++)
      for (int i = 0; i < 4; i++) begin
        first_pairs[l][i] = ref_model::fresh_pair(group_of(base, 16 * l + i), l, replay_lanes[l] ? 5 : -1);
        ref_model::build_pair(first_pairs[l][i]);
      end
    ref_model::build_end();
    model_current(0);
    send_built();
    start_query({round, ": query 1"});
    finish_query(0, {round, ": query 1"}, 0, 0, 1, 0);

    // query 2: the replay lanes overflow at THRESHOLD 4 and replay once, so
    // their generation runs one ahead of the other lanes' from here on
    set_threshold(4);
    ref_model::build_begin();
    keep_first_slots(first_pairs);
    for (int l = 0; l < LANES; l++)
      if (replay_lanes[l]) begin
        for (int i = 0; i < 4; i++) ref_model::build_pair(ref_model::fresh_pair(group_of(base, 128 + 16 * l + i), l));
        for (int i = 0; i < 4; i++) ref_model::build_pair(ref_model::fresh_pair(group_of(base, 132 + 16 * l + i), l, 5));
      end else begin
        ref_model::build_pair(ref_model::fresh_pair(group_of(base, 128 + 16 * l), l));
      end
    ref_model::build_end();
    model_current(0);
    if (ref_model::model_overflow != replay_lanes || ref_model::model_replays != $countones(replay_lanes)
        || ref_model::model_level2_replays != 0)
      report_error($sformatf("bench: %s query 2 is not as planned in the model", round));
    clear_reads();
    send_built();
    start_query({round, ": query 2"});
    finish_query(0, {round, ": query 2, early replay"}, 1, 1);
    replay_delays(early_replay);
    set_threshold(0);

    // queries 3 to 253 stay off the set slots and group slots of query 1,
    // so its rows still hold tag 1 and generation 1 when the tags wrap
    for (int q = 3; q <= 253; q++) begin
      what = $sformatf("%s: query %0d", round, q);
      ref_model::build_begin();
      for (int i = 0; i < 1 + q % 4; i++)
        ref_model::build_pair(ref_model::fresh_pair(group_of(base, 128 + ref_model::rand_below(128)), (q + i) % LANES));
      ref_model::build_end();
      keep_first_slots(first_pairs);
      model_current(0);
      if (ref_model::model_overflow != '0) report_error("bench: a tag query overflowed in the model");
      send_built();
      start_query(what);
      finish_query(0, what, 0, 0, 1, 0);
    end

    // query 254: generation 255 in the replay lanes, which overflow at
    // THRESHOLD 4 and replay the pairs of query 1 with generation 1. The
    // table clear comes between the flush and the replay request, so no
    // read of such a lane can come within 128 cycles of the last beat.
    set_threshold(4);
    ref_model::build_begin();
    keep_first_slots(first_pairs);
    for (int l = 0; l < LANES; l++)
      if (replay_lanes[l]) begin
        for (int i = 0; i < 4; i++) ref_model::build_pair(ref_model::fresh_pair(group_of(base, 200 + i), l));
        for (int i = 0; i < 4; i++) ref_model::build_pair(first_pairs[l][i]);
      end else begin
        ref_model::build_pair(ref_model::fresh_pair(group_of(base, 210 + l), l));
      end
    ref_model::build_end();
    model_current(0);
    if (ref_model::model_overflow != replay_lanes || ref_model::model_replays != $countones(replay_lanes)
        || ref_model::model_level2_replays != 0)
      report_error($sformatf("bench: %s query 254 is not as planned in the model", round));
    clear_reads();
    send_built();
    start_query({round, ": query 254"});
    finish_query(0, {round, ": query 254, generation wrap in a replay"}, 1, 1);
    replay_delays(wrap_replay);
    for (int l = 0; l < LANES; l++)
      if (replay_lanes[l]) begin
        note($sformatf("%s: lane %0d read %0d cycles after the last beat, %0d without the wrap", round, l,
                       wrap_replay[l], early_replay[l]));
        if (wrap_replay[l] < TAG_CLEAR_CYCLES)
          report_error($sformatf("%s: lane %0d read %0d cycles after the last beat, within the table clear",
                                 round, l, wrap_replay[l]));
      end
    set_threshold(0);

    // query 255: tag 255, generation 255 in the other lanes
    ref_model::build_begin();
    for (int l = 0; l < LANES; l++)
      ref_model::build_pair(ref_model::fresh_pair(group_of(base, 128 + ref_model::rand_below(64)), l));
    ref_model::build_end();
    keep_first_slots(first_pairs);
    model_current(0);
    send_built();
    start_measured({round, ": query 255"}, normal_delay);
    finish_query(0, {round, ": query 255"});

    // query 256: the query tag wraps in every lane and the generation in
    // the other lanes; pairs and group slots of query 1 must count afresh
    ref_model::build_begin();
    for (int l = 0; l < LANES; l++) begin
      if (!replay_lanes[l])
        for (int i = 0; i < 4; i++) ref_model::build_pair(first_pairs[l][i]);
      else
        ref_model::build_pair(ref_model::fresh_pair(group_of(base, 220), l));
    end
    ref_model::build_end();
    model_current(0);
    send_built();
    start_measured({round, ": query 256"}, wrap_delay);
    finish_query(0, {round, ": query 256, query tag wrap"});
    note($sformatf("%s: stream opened %0d cycles after START, %0d with the wrap", round, normal_delay, wrap_delay));
    if (wrap_delay > normal_delay + CLEAR_CYCLES + 4)
      report_error($sformatf("%s: stream opened %0d cycles after START with the wrap, %0d without",
                             round, wrap_delay, normal_delay));
  endtask

  // run 6: AXI error responses

  task automatic error_query(string what, int write_error, int read_error);
    logic [15:0] base = 16'(ref_model::rand32());
    ref_model::fresh_clear();
    ref_model::build_begin();
    // lane l counts only in slots 32l to 32l+31, so untouched lanes stay exact
    for (int k = 0; k < 60; k++)
      for (int l = 0; l < LANES; l++) ref_model::build_pair(ref_model::fresh_pair(group_of(base, 32 * l + ref_model::rand_below(32)), l));
    ref_model::build_end();
    configure(16, base, 28'(ref_model::rand32()), 4);
    mem.error_write_burst = write_error;
    mem.error_read_burst = read_error;
    model_current(0);
    send_built();
    start_query(what);
    finish_query(0, what, 0, 1);
    if ((write_error >= 0) != (mem.write_errors != 0) || (read_error >= 0) != (mem.read_errors != 0))
      report_error($sformatf("bench: %s did not reach the chosen bursts", what));
    mem.error_write_burst = -1;
    mem.error_read_burst = -1;
  endtask

  task automatic test_axi_errors();
    mem.r_gap_percent = 20;
    error_query("axi_errors: write error", 5, -1);
    error_query("axi_errors: read error", -1, 9);
    error_query("axi_errors: both", 20, 30);
    mem.defaults();
    small_query("axi_errors: clean query after errors");
  endtask

  // run 7: rst_n alone

  pair_t carry_pairs [$];

  task automatic spill_stream(logic [15:0] base, int per_lane);
    carry_pairs.delete();
    ref_model::fresh_clear();
    ref_model::build_begin();
    for (int k = 0; k < per_lane; k++)
      for (int l = 0; l < LANES; l++) begin
        pair_t p = ref_model::fresh_pair(group_of(base, ref_model::rand_below(256)), l);
        carry_pairs.push_back(p);
        ref_model::build_pair(p);
      end
    ref_model::build_end();
  endtask

  task automatic abandon_checks(string what);
    int done_before = results.queries_done;
    queries_started = stream_ends;
    wait_ready(what);
    expect_quiet(what, 300);
    // the snapshot after rst_n shows an idle core
    expect_reg(REG_STATUS, 32'h10, {what, ", STATUS"});
    expect_reg(REG_ERROR, 0, {what, ", ERROR"});
    expect_reg(REG_PAIRS_IN, 0, {what, ", PAIRS_IN"});
    expect_reg(REG_SPILL_RECORDS, 0, {what, ", SPILL_RECORDS"});
    expect_reg(REG_RESULTS, 0, {what, ", RESULTS"});
    if (results.queries_done != done_before || results.done_counts.size() != 0)
      report_error($sformatf("%s: results sent after the reset", what));
    results.done_counts.delete();
    results.done_results.delete();
    results.done_times.delete();
  endtask

  task automatic test_core_reset();
    logic [15:0] base = 16'h3c3c;
    logic [31:0] value;

    // mid-stream with spill traffic
    spill_stream(base, 40);
    configure(8, base, 28'h0001_000, 4);
    model_current(0);
    send_built();
    start_query("core_reset: mid-stream");
    wait (ingress.beats_accepted >= 30);
    clk_wait(3);
    fork
      core_reset(20);
      begin
        // DR-4: AHB write and read-back as rst_n ends
        wait (rst_n === 1'b0);
        wait (rst_n === 1'b1);
        @(posedge hclk);
        ahb.write_now(REG_THRESHOLD, 32'h155);
        ahb.read(REG_THRESHOLD, value);
        if (value !== 32'h155) report_error($sformatf("core_reset: THRESHOLD reads %h after rst_n", value));
      end
    join
    results.drop_partial();
    abandon_checks("core_reset: after mid-stream reset");
    expect_reg(REG_GROUP_BASE, 32'(base), "core_reset: GROUP_BASE kept through rst_n");

    // during replay, after the stream has ended
    spill_stream(base, 40);
    configure(8, base, 28'h0002_000, 4);
    model_current(0);
    send_built();
    start_query("core_reset: mid-replay");
    wait (mem.read_bursts > 3);
    core_reset(RST_MIN_CYCLES + 4);
    abandon_checks("core_reset: after mid-replay reset");

    // DR-3: a START pending while rst_n is low is discarded
    fork
      core_reset(40);
      begin
        clk_wait(4);
        ahb.write(REG_CONTROL, 32'h1);
      end
    join
    wait_ready("core_reset: pending START");
    expect_quiet("core_reset: pending START", 300);
    ahb.read(REG_STATUS, value);
    if (value[STATUS_DISCARDED] !== 1'b1 || value[STATUS_BUSY] !== 1'b0 || value[STATUS_DONE] !== 1'b0)
      report_error($sformatf("core_reset: STATUS %h after a discarded START, expected START_DISCARDED only", value));

    // the next query uses pairs that the abandoned ones inserted
    ref_model::build_begin();
    foreach (carry_pairs[i]) if (i % 3 != 0) ref_model::build_pair(carry_pairs[i]);
    for (int i = 0; i < 40; i++) ref_model::build_pair(ref_model::fresh_pair(group_of(base, ref_model::rand_below(256)), i % LANES));
    ref_model::build_end();
    run_query("core_reset: query after the resets", 0, base, 4);
  endtask

  // run 8: hresetn alone

  task automatic test_fabric_reset();
    logic [15:0] base = 16'h4d4d;
    logic [31:0] value;

    small_query("fabric_reset: first query");

    // idle: no spurious start, registers back to reset, first-cycle access
    @(posedge hclk);
    #(DRIVE_SKEW_NS) hresetn = 1'b0;
    hclk_wait(10);
    // DR-4: address phase in the first cycle after release
    #(DRIVE_SKEW_NS) hresetn = 1'b1;
    ahb.write_read_now(REG_THRESHOLD, 32'h2a5, value);
    if (value !== 32'h2a5) report_error($sformatf("fabric_reset: THRESHOLD reads %h right after hresetn", value));
    expect_reg(REG_GROUP_BASE, 0, "fabric_reset: GROUP_BASE after hresetn");
    expect_reg(REG_SPILL_BASE, 0, "fabric_reset: SPILL_BASE after hresetn");
    expect_reg(REG_CAPACITY, 0, "fabric_reset: PARTITION_CAPACITY after hresetn");
    expect_quiet("fabric_reset: idle hresetn", 200);
    ahb.read(REG_STATUS, value);
    if (value[STATUS_READY] !== 1'b1 || value[STATUS_BUSY] !== 1'b0)
      report_error($sformatf("fabric_reset: STATUS %h 40 hclk after hresetn", value));

    // mid-query: the query completes with its own configuration
    spill_stream(base, 40);
    configure(12, base, 28'h0003_000, 4);
    model_current(0);
    send_built();
    start_query("fabric_reset: mid-query");
    wait (ingress.beats_accepted >= 20);
    fabric_reset(12);
    finish_query(0, "fabric_reset: mid-query", 0, 1);
    expect_reg(REG_THRESHOLD, 0, "fabric_reset: THRESHOLD after hresetn");
    expect_quiet("fabric_reset: after mid-query hresetn", 200);

    small_query("fabric_reset: query after");
  endtask

  // run 9: minimum reset lengths and resets across the START handshake

  // a START racing a reset either runs as a whole query or never starts
  task automatic settle_uncertain_start(string what, bit allow_query, output bit started);
    started = 0;
    for (int i = 0; i < 400; i++) begin
      @(posedge clk);
      if (rst_n && since_release > CLEAR_CYCLES && s_axis_tready) begin
        started = 1;
        break;
      end
    end
    if (started && !allow_query) report_error($sformatf("%s: a query started", what));
    if (started) begin
      queries_started = stream_ends + 1;
      start_uncertain = 0;
      send_built();
      finish_query(0, what);
    end else begin
      queries_started = stream_ends;
      start_uncertain = 0;
    end
  endtask

  task automatic prepare_small(logic [15:0] base);
    ref_model::fresh_clear();
    ref_model::build_begin();
    for (int i = 0; i < 16; i++) ref_model::build_pair(ref_model::fresh_pair(group_of(base, ref_model::rand_below(256)), i % LANES));
    ref_model::build_end();
    configure(0, base, 28'(ref_model::rand32()), 2);
    model_current(0);
  endtask

  task automatic test_reset_min();
    logic [31:0] status;
    bit started;
    realtime write_done, release_time;

    small_query("reset_min: after both resets");
    core_reset(RST_MIN_CYCLES);
    wait_ready("reset_min: rst_n alone");
    small_query("reset_min: after rst_n");
    fabric_reset(HRST_MIN_CYCLES);
    small_query("reset_min: after hresetn");

    // both together during a running query
    spill_stream(16'h0909, 20);
    configure(4, 16'h0909, 28'h0000_100, 4);
    send_built();
    start_query("reset_min: both mid-query");
    wait (ingress.beats_accepted >= 10);
    both_resets(RST_MIN_CYCLES, HRST_MIN_CYCLES);
    queries_started = stream_ends;
    wait_ready("reset_min: both mid-query");
    expect_quiet("reset_min: both mid-query", 200);
    small_query("reset_min: after both mid-query");

    // rst_n released across the START handshake
    for (int offset = -8; offset <= 24; offset++) begin
      string what = $sformatf("reset_min: rst_n offset %0d", offset);
      realtime assert_time;
      prepare_small(16'(ref_model::rand32()));
      start_uncertain = 1;
      fork
        begin
          if (offset < 0) clk_wait(-offset);
          ahb.write(REG_CONTROL, 32'h1);
          write_done = $realtime;
        end
        begin
          if (offset > 0) clk_wait(offset);
          @(posedge clk);
          assert_time = $realtime;
          #(DRIVE_SKEW_NS) rst_n = 1'b0;
          repeat (RST_MIN_CYCLES) @(posedge clk);
          #(DRIVE_SKEW_NS) rst_n = 1'b1;
          @(posedge clk);
          release_time = $realtime;
        end
      join
      settle_uncertain_start(what, 1, started);
      ahb.read(REG_STATUS, status);
      // a request high at the release is discarded, one raised more than
      // three cycles later is taken; in between either, never both
      if (started) begin
        if (status[STATUS_DISCARDED] !== 1'b0)
          report_error($sformatf("%s: query ran and START_DISCARDED is set", what));
        if (write_done < release_time - 4 * period_ns)
          report_error($sformatf("%s: START written before the release was taken", what));
      end else begin
        if (write_done > release_time + 3 * period_ns)
          report_error($sformatf("%s: START written after the release was dropped", what));
        else if (write_done > assert_time - period_ns && status[STATUS_DISCARDED] !== 1'b1)
          report_error($sformatf("%s: START pending at the release, START_DISCARDED clear", what));
      end
      if (!started) small_query({what, ", next query"}, 8);
    end

    // hresetn across the START handshake
    for (int offset = 0; offset <= 14; offset++) begin
      string what = $sformatf("reset_min: hresetn offset %0d", offset);
      prepare_small(16'(ref_model::rand32()));
      start_uncertain = 1;
      ahb.write(REG_CONTROL, 32'h1);
      hclk_wait(offset);
      fabric_reset(HRST_MIN_CYCLES + offset % 3);
      settle_uncertain_start(what, 1, started);
      if (!started) small_query({what, ", next query"}, 8);
    end
  endtask

  // run 10: registers, snapshots and START rules

  bit poll_run;
  int poll_reads;

  // DR-5: a read never mixes two snapshots or runs ahead of the core
  task automatic poll_pairs_in();
    logic [31:0] value;
    logic [31:0] last_value = 0;
    realtime asked;
    while (poll_run) begin
      ahb.read(REG_PAIRS_IN, value);
      asked = ahb.last_address_time;
      poll_reads++;
      if (value < last_value)
        report_error($sformatf("registers: PAIRS_IN went back from %h to %h", last_value, value));
      if (value > ingress.accepted_at($realtime))
        report_error($sformatf("registers: PAIRS_IN %h ahead of the %h pairs accepted", value,
                               ingress.accepted_at($realtime)));
      if (value < ingress.accepted_at(asked - SNAPSHOT_AGE_NS - 8 * period_ns))
        report_error($sformatf("registers: PAIRS_IN %h older than the snapshot age allows (%h accepted)",
                               value, ingress.accepted_at(asked - SNAPSHOT_AGE_NS - 8 * period_ns)));
      last_value = value;
      hclk_wait(ref_model::rand_below(3));
    end
  endtask

  // DR-5: DONE and INCOMPLETE of one snapshot, never DONE before the results
  task automatic poll_status(bit incomplete, int need_done);
    logic [31:0] value;
    while (poll_run) begin
      ahb.read(REG_STATUS, value);
      poll_reads++;
      if (value[STATUS_DONE] === 1'b1) begin
        if (results.queries_done < need_done)
          report_error($sformatf("registers: STATUS %h shows DONE before the last result beat", value));
        if (value[STATUS_INCOMPLETE] !== incomplete || value[STATUS_BUSY] !== 1'b0)
          report_error($sformatf("registers: STATUS %h with DONE, INCOMPLETE expected %0b", value, incomplete));
      end
      hclk_wait(ref_model::rand_below(4));
    end
  endtask

  task automatic lossy_build(logic [15:0] base);
    int lane = ref_model::rand_below(LANES);
    ref_model::fresh_clear();
    ref_model::build_begin();
    for (int i = 0; i < 5; i++) ref_model::build_pair(ref_model::fresh_pair(group_of(base, 3), lane, 6, 2));
    for (int i = 0; i < 12; i++) ref_model::build_pair(ref_model::fresh_pair(group_of(base, 9 + i), (lane + 1 + i % 7) % LANES));
    ref_model::build_end();
  endtask

  task automatic test_registers();
    logic [15:0] base = 16'h6060;
    logic [15:0] base_b = 16'h6161;
    logic [15:0] base_c = 16'h6262;
    logic [31:0] value;

    // DR-5: PAIRS_IN read continuously across its carries up to 0x10000
    make_pool(base, 64, 0);
    ref_model::build_begin();
    for (int i = 0; i < 16400 * 4; i++) ref_model::build_pair(pool[ref_model::rand_below(pool.size())]);
    ref_model::build_end();
    configure(0, base, 28'h0, 4);
    model_current(0);
    ingress.clear_figures();
    send_built();
    start_query("registers: long query");
    poll_run = 1;
    poll_reads = 0;
    fork
      poll_pairs_in();
      begin
        finish_query(0, "registers: long query");
        poll_run = 0;
      end
    join
    note($sformatf("registers: %0d PAIRS_IN reads across the carries", poll_reads));

    // DR-5: DONE and INCOMPLETE changes at random hclk phases
    for (int q = 0; q < 4; q++) begin
      string what = $sformatf("registers: status query %0d", q);
      int done_before = results.queries_done;
      if (q % 2 == 0) lossy_build(base);
      else begin
        ref_model::fresh_clear();
        ref_model::build_begin();
        for (int i = 0; i < 20; i++) ref_model::build_pair(ref_model::fresh_pair(group_of(base, i), i % LANES));
        ref_model::build_end();
      end
      configure(q % 2 == 0 ? 1 : 0, base, 28'(ref_model::rand32()), 2);
      model_current(0);
      if ((q % 2 == 0) != ref_model::model_level2_overflow) report_error("bench: status query not as planned");
      send_built();
      start_query(what);
      hclk_wait(ref_model::rand_below(7));
      poll_run = 1;
      fork
        poll_status(q % 2 == 0, done_before + 1);
        begin
          finish_query(0, what, 1, 1);
          hclk_wait(60);
          poll_run = 0;
        end
      join
    end

    // a configuration written after START belongs to the next query
    ref_model::fresh_clear();
    ref_model::build_begin();
    for (int i = 0; i < 24; i++) ref_model::build_pair(ref_model::fresh_pair(group_of(base, i), i % LANES));
    for (int i = 0; i < 24; i++) ref_model::build_pair(ref_model::fresh_pair(group_of(base_b, i), i % LANES));
    ref_model::build_end();
    configure(0, base, 28'h0, 4);
    model_current(0);
    send_built();
    start_query("registers: configuration after START");
    ahb.write(REG_GROUP_BASE, 32'(base_b));
    ahb.write(REG_THRESHOLD, 32'd2);
    finish_query(0, "registers: configuration after START");
    expect_reg(REG_GROUP_BASE, 32'(base_b), "registers: GROUP_BASE read-back");
    cfg_base = base_b;
    cfg_threshold = 2;
    mem.begin_query(cfg_spill_base, cfg_capacity, cfg_base);
    model_current(0);
    send_built();
    start_query("registers: next query uses the new configuration");
    finish_query(0, "registers: next query uses the new configuration", 0, 1);

    // START while busy waits, a second pending START is ignored
    configure(0, base, 28'h0, 4);
    ref_model::fresh_clear();
    ref_model::build_begin();
    for (int i = 0; i < 600; i++) ref_model::build_pair(ref_model::fresh_pair(group_of(base, i % 256), i % LANES));
    ref_model::build_end();
    model_current(0);
    ingress.gap_percent = 50;
    send_built();
    start_query("registers: first of two");
    wait (ingress.beats_accepted >= 8);
    // held START with configuration B
    ahb.write(REG_GROUP_BASE, 32'(base_b));
    ref_model::fresh_clear();
    ref_model::build_begin();
    for (int i = 0; i < 40; i++) ref_model::build_pair(ref_model::fresh_pair(group_of(base_b, i), i % LANES));
    for (int i = 0; i < 40; i++) ref_model::build_pair(ref_model::fresh_pair(group_of(base_c, i), i % LANES));
    ref_model::build_end();
    cfg_base = base_b;
    model_current(1);
    send_built();
    start_query("registers: START while busy");
    // ignored START with configuration C
    ahb.write(REG_GROUP_BASE, 32'(base_c));
    ahb.write(REG_CONTROL, 32'h1);
    begin
      int done_before = results.queries_done;
      poll_run = 1;
      fork
        poll_status(0, done_before + 2);
        begin
          finish_query(0, "registers: first of two", 0, 0, 1, 0, 0, 0);
          finish_query(1, "registers: held START");
          poll_run = 0;
        end
      join
    end
    ingress.gap_percent = 0;
    expect_quiet("registers: after the ignored START", 300);
    ahb.read(REG_STATUS, value);
    if (value[STATUS_BUSY] !== 1'b0) report_error($sformatf("registers: STATUS %h after the ignored START", value));

    // the current configuration (C) goes with the next START
    ref_model::fresh_clear();
    ref_model::build_begin();
    for (int i = 0; i < 30; i++) ref_model::build_pair(ref_model::fresh_pair(group_of(base_c, i), i % LANES));
    ref_model::build_end();
    cfg_base = base_c;
    mem.begin_query(cfg_spill_base, cfg_capacity, cfg_base);
    model_current(0);
    send_built();
    start_query("registers: after the ignored START");
    finish_query(0, "registers: after the ignored START");

    // unused offsets and read-only registers
    ahb.write(32'h30, 32'hffff_ffff);
    expect_reg(32'h30, 0, "registers: unused offset");
    ahb.write(REG_RESULTS, 32'h1234);
    expect_reg(REG_RESULTS, 30, "registers: RESULTS after a write");
    expect_reg(REG_CONTROL, 0, "registers: CONTROL reads 0");
    ahb.write(REG_THRESHOLD, 32'hffff_ffff);
    expect_reg(REG_THRESHOLD, 32'h3ff, "registers: THRESHOLD width");
    ahb.write(REG_GROUP_BASE, 32'hffff_ffff);
    expect_reg(REG_GROUP_BASE, 32'hffff, "registers: GROUP_BASE width");
    ahb.write(REG_SPILL_BASE, 32'hffff_ffff);
    expect_reg(REG_SPILL_BASE, 32'h0fff_ffff, "registers: SPILL_BASE width");
    ahb.write(REG_CAPACITY, 32'hffff_ffff);
    expect_reg(REG_CAPACITY, 32'hf, "registers: PARTITION_CAPACITY width");

    // a second START at growing distances behind the first, across the
    // start handshake: ignored while the first is pending, else held with
    // its own configuration until the first query ends
    for (int offset = 0; offset <= 9; offset++) begin
      string what = $sformatf("registers: second START %0d hclk behind", offset);
      logic [15:0] first_base = 16'(ref_model::rand32());
      logic [15:0] second_base = first_base ^ 16'h0f0f;
      realtime first_write, second_write;
      bit started;

      ref_model::fresh_clear();
      ref_model::build_begin();
      for (int i = 0; i < 12; i++) ref_model::build_pair(ref_model::fresh_pair(group_of(first_base, i), i % LANES));
      ref_model::build_end();
      configure(0, first_base, 28'(ref_model::rand32()), 4);
      model_current(0);
      send_built();
      ahb.write(REG_CONTROL, 32'h1);
      first_write = ahb.last_address_time;
      queries_started++;
      start_uncertain = 1;
      ahb.write(REG_GROUP_BASE, 32'(second_base));
      hclk_wait(offset);
      ahb.write(REG_CONTROL, 32'h1);
      second_write = ahb.last_address_time;
      // the held START may already run, so the first query's registers and
      // DONE can show the second one
      finish_query(0, {what, ", first query"}, 0, 0, 1, 0, 0, 0);

      ref_model::fresh_clear();
      ref_model::build_begin();
      for (int i = 0; i < 12; i++) ref_model::build_pair(ref_model::fresh_pair(group_of(second_base, 40 + i), i % LANES));
      ref_model::build_end();
      cfg_base = second_base;
      mem.begin_query(cfg_spill_base, cfg_capacity, cfg_base);
      model_current(0);
      settle_uncertain_start(what, 1, started);
      // the core takes a request within 3 clk of synchronizer and one edge,
      // and the request rises 2 hclk after the write
      if (!started && second_write - first_write > 2 * HCLK_PERIOD_NS + 4 * period_ns + 4 * HCLK_PERIOD_NS)
        report_error($sformatf("%s: START written %0.1f ns after a taken START was dropped", what,
                               second_write - first_write));
      note($sformatf("%s: %s", what, started ? "held and run" : "ignored"));
    end
  endtask

  // run 11: replay ordering with slow write responses (DR-8)

  task automatic test_replay_order();
    logic [15:0] base = 16'h8811;

    // the run's first spill: lanes 0 to 3 fill their bursts in the same
    // cycles, so the write arbiter's first choice after reset is between
    // four requests; AWREADY is held low after each address. Pairs reach a
    // lane one cycle later for each column east of the first, so lane l's
    // pairs start 3 - l beats into the stream and leave holes elsewhere.
    ref_model::fresh_clear();
    ref_model::build_begin();
    for (int k = 0; k < 48 + 3; k++)
      for (int l = 0; l < 4; l++) begin
        int index = k - (3 - l);
        if (index >= 0 && index < 48)
          ref_model::build_pair(ref_model::fresh_pair(group_of(base, 4 * index + l), l, 0));
        else
          ref_model::build_hole();
      end
    ref_model::build_end();
    mem.aw_hold_cycles = 30;
    run_query("replay_order: bursts ready together, address channel held", 16, base, 4, 1, 1);
    if (ref_model::model_overflow != 4'hf || ref_model::model_lane_incomplete != '0)
      report_error("bench: replay_order lockstep query is not as planned in the model");
    mem.defaults();

    ref_model::fresh_clear();
    ref_model::build_begin();
    // level-1 partitions 0 and 1 only, so every lane also replays level 2
    for (int k = 0; k < 90; k++)
      for (int l = 0; l < LANES; l++) ref_model::build_pair(ref_model::fresh_pair(group_of(base, ref_model::rand_below(256)), l, k % 2));
    ref_model::build_end();
    mem.b_latency_min = 150;
    mem.b_latency_max = 400;
    mem.r_latency_min = 10;
    mem.r_latency_max = 60;
    mem.aw_ready_percent = 70;
    mem.w_ready_percent = 70;
    mem.ar_ready_percent = 70;
    mem.r_gap_percent = 30;
    run_query("replay_order: slow write responses", 16, base, 4, 1, 1);
    if (ref_model::model_level2_replays < 8) report_error("bench: replay_order has too few level-2 replays in the model");

    // one lane, so its reads can only wait for its own writes
    ref_model::fresh_clear();
    ref_model::build_begin();
    for (int k = 0; k < 120; k++) ref_model::build_pair(ref_model::fresh_pair(group_of(base, k), 4, k % 3));
    ref_model::build_end();
    mem.b_latency_min = 300;
    mem.b_latency_max = 600;
    run_query("replay_order: one lane", 24, base, 3, 1, 1);
    mem.defaults();
  endtask

  // run 12: random queries under a seed

  task automatic test_random();
    for (int q = 0; q < 3; q++) begin
      string what = $sformatf("random: query %0d", q);
      logic [15:0] base = 16'(ref_model::rand32());
      int per_lane = 20 + ref_model::rand_below(120);
      int threshold = ref_model::chance(40) ? 0 : 8 + ref_model::rand_below(120);
      int capacity;
      int copies = 1 + ref_model::rand_below(4);
      pair_t local_pool [$];

      local_pool.delete();
      ref_model::fresh_clear();
      for (int i = 0; i < per_lane * LANES; i++)
        local_pool.push_back(ref_model::chance(30) ? ref_model::aim(group_of(base, ref_model::rand_below(256)), ref_model::rand_below(LANES))
                                        : ref_model::fresh_pair(group_of(base, ref_model::rand_below(256)), ref_model::rand_below(LANES)));
      capacity = 8;
      ref_model::build_begin();
      for (int i = 0; i < per_lane * LANES * copies; i++) begin
        int kind = ref_model::rand_below(100);
        if (kind < 3) ref_model::build_hole();
        else if (kind < 5) ref_model::build_mixed_keep();
        else if (kind < 7) ref_model::build_pair(out_of_block(base));
        else ref_model::build_pair(local_pool[ref_model::rand_below(local_pool.size())]);
      end
      ref_model::build_end(ref_model::chance(30));

      // keep losses out: raise THRESHOLD until the model loses nothing
      ref_model::model_query(base, threshold, capacity);
      while (ref_model::model_lane_incomplete != '0 && threshold != 0) begin
        threshold = threshold + 64 > 1000 ? 0 : threshold + 64;
        ref_model::model_query(base, threshold, capacity);
      end

      ingress.gap_percent = ref_model::rand_below(30);
      results.ready_percent = 50 + ref_model::rand_below(51);
      mem.aw_ready_percent = 50 + ref_model::rand_below(51);
      mem.w_ready_percent = 50 + ref_model::rand_below(51);
      mem.ar_ready_percent = 50 + ref_model::rand_below(51);
      mem.r_gap_percent = ref_model::rand_below(40);
      mem.b_latency_max = 4 + ref_model::rand_below(200);
      mem.r_latency_max = 8 + ref_model::rand_below(100);
      note($sformatf("%s: %0d beats, THRESHOLD %0d, %0d pairs per lane", what, ref_model::build_beats.size(), threshold,
                     per_lane));
      run_query(what, threshold, base, capacity, 0, 1);
    end
    mem.defaults();
    ingress.gap_percent = 0;
    results.ready_percent = 100;
  endtask

  // The gate checkers are bound to the lane RTL from tests/gating, because
  // a bench that sign-off runs may not reach inside the design. With
  // +gate_checks every gate must have one; without it the run only says
  // whether any were bound. On a netlist of the lane the gates are cells of
  // a flat module, so nothing can be bound to them there.
  localparam int LANE_GATES = 3;

  function automatic void check_gate_windows();
    if (gate_checkers == 0) begin
      if ($test$plusargs("gate_checks"))
        report_error("bench: +gate_checks given but no lane clock gate checker is bound");
      else
        note("lane clock gates: no checker bound, idle gating not checked in this run");
      return;
    end
    if (gate_checkers != LANE_GATES * LANES)
      report_error($sformatf("bench: %0d lane clock gate checkers, %0d expected", gate_checkers, LANE_GATES * LANES));
    else if (gate_idle_edges < 20 * gate_checkers)
      report_error($sformatf("bench: %0d idle clk edges over the lane clock gates, too few to check them",
                             gate_idle_edges));
    else
      note($sformatf("lane clock gates: %0d gates closed over %0d idle clk edges", gate_checkers,
                     gate_idle_edges / gate_checkers));
  endfunction

  int watchdog_us;

  function automatic longint unsigned text_hash(string s);
    longint unsigned h = 64'hcbf2_9ce4_8422_2325;
    for (int i = 0; i < s.len(); i++) h = (h ^ 64'(s[i])) * 64'h0000_0100_0000_01b3;
    return h;
  endfunction

  initial begin
    clk = 1'b0;
    hclk = 1'b0;
    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_low_cycles = 0;
    since_release = 0;
    core_reset_seen = 0;
    queries_started = 0;
    stream_ends = 0;
    start_uncertain = 0;
    cycle = 0;
    poll_run = 0;
    error_count = 0;

    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.111;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    ref_model::gen_state = text_hash(test_name) ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    ingress.rng = ref_model::gen_state ^ 64'h1111;
    results.rng = ref_model::gen_state ^ 64'h2222;
    mem.rng = ref_model::gen_state ^ 64'h3333;
    hclk_phase_ns = 0.05 + real'(ref_model::rand_below(1900)) / 1000.0;
    note($sformatf("test %s, seed %0d, clk %0.3f ns, hclk phase %0.3f ns", test_name, seed, period_ns,
                   hclk_phase_ns));

    fork
      forever #(period_ns / 2.0) clk = ~clk;
      begin
        #(hclk_phase_ns);
        forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
      end
      begin
        watchdog_us = test_name == "spill2" || test_name == "long_region" ? 1400
                    : test_name == "registers" || test_name == "reset_min" || test_name == "groups" ? 400 : 200;
        #(watchdog_us * 1000.0);
        $display("ERROR @%0.3f ns: watchdog expired in test %s", $realtime, test_name);
        $display("BENCH FAIL");
        $finish(0);
      end
    join_none

    // resets at their minimum lengths, together, from whatever state
    both_resets(RST_MIN_CYCLES, HRST_MIN_CYCLES);
    wait_ready("start-up");

    // sign-off takes at most 12 runs, so the sustained spill run follows
    // spill1, and the two-sequence level-2 run and the long region follow
    // spill2
    case (test_name)
      "workload":     test_workload();
      "spill1":       begin test_spill1(); test_spill_sustained(); end
      "spill_sustained": test_spill_sustained();
      "spill2":       begin test_spill2(); test_level2_twice(); test_long_region(); end
      "level2_twice": test_level2_twice();
      "long_region":  test_long_region();
      "dups":         test_dups();
      "groups":       test_groups();
      "axi_errors":   test_axi_errors();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "reset_min":    test_reset_min();
      "registers":    test_registers();
      "replay_order": test_replay_order();
      "random":       test_random();
      default:        report_error($sformatf("unknown test %s", test_name));
    endcase

    clk_wait(20);
    check_gate_windows();
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) $display("BENCH PASS");
    else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish(0);
  end

endmodule

