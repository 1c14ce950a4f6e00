`timescale 1ns/1ps

module tb;

  localparam real CLK_PERIOD_NS = 1.111;
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam real SKEW_NS = 0.1;
  localparam int  RST_CYCLES = 16;
  localparam int  HRST_CYCLES = 8;
  // two registered distribution stages, then the register's own edge
  localparam int  RESET_REACH_CYCLES = 3;

  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n;
  logic hresetn;

  logic         s_axis_tvalid;
  wire          s_axis_tready;
  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tkeep;
  logic         s_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready;
  wire  [255:0] m_axis_tdata;
  wire  [31:0]  m_axis_tkeep;
  wire          m_axis_tlast;
  wire          m_axi_awvalid;
  logic         m_axi_awready;
  wire  [7:0]   m_axi_awid;
  wire  [39:0]  m_axi_awaddr;
  wire  [7:0]   m_axi_awlen;
  wire          m_axi_wvalid;
  logic         m_axi_wready;
  wire  [255:0] m_axi_wdata;
  wire          m_axi_wlast;
  logic         m_axi_bvalid;
  wire          m_axi_bready;
  logic [7:0]   m_axi_bid;
  logic [1:0]   m_axi_bresp;
  wire          m_axi_arvalid;
  logic         m_axi_arready;
  wire  [7:0]   m_axi_arid;
  wire  [39:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  logic         m_axi_rvalid;
  wire          m_axi_rready;
  logic [7:0]   m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         ahb_hsel;
  logic [31:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [7:0]   scan_out;

  agg_tile dut (
    .clk (clk), .rst_n (rst_n), .hclk (hclk), .hresetn (hresetn),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in (8'd0), .scan_out (scan_out),
    .s_axis_tvalid (s_axis_tvalid), .s_axis_tready (s_axis_tready), .s_axis_tdata (s_axis_tdata),
    .s_axis_tkeep (s_axis_tkeep), .s_axis_tlast (s_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid), .m_axis_tready (m_axis_tready), .m_axis_tdata (m_axis_tdata),
    .m_axis_tkeep (m_axis_tkeep), .m_axis_tlast (m_axis_tlast),
    .m_axi_awvalid (m_axi_awvalid), .m_axi_awready (m_axi_awready), .m_axi_awid (m_axi_awid),
    .m_axi_awaddr (m_axi_awaddr), .m_axi_awlen (m_axi_awlen),
    .m_axi_wvalid (m_axi_wvalid), .m_axi_wready (m_axi_wready), .m_axi_wdata (m_axi_wdata),
    .m_axi_wlast (m_axi_wlast),
    .m_axi_bvalid (m_axi_bvalid), .m_axi_bready (m_axi_bready), .m_axi_bid (m_axi_bid),
    .m_axi_bresp (m_axi_bresp),
    .m_axi_arvalid (m_axi_arvalid), .m_axi_arready (m_axi_arready), .m_axi_arid (m_axi_arid),
    .m_axi_araddr (m_axi_araddr), .m_axi_arlen (m_axi_arlen),
    .m_axi_rvalid (m_axi_rvalid), .m_axi_rready (m_axi_rready), .m_axi_rid (m_axi_rid),
    .m_axi_rdata (m_axi_rdata), .m_axi_rresp (m_axi_rresp), .m_axi_rlast (m_axi_rlast),
    .ahb_hsel (ahb_hsel), .ahb_haddr (ahb_haddr), .ahb_htrans (ahb_htrans), .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize), .ahb_hwdata (ahb_hwdata), .ahb_hready (1'b1), .ahb_hrdata (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout), .ahb_hresp (ahb_hresp)
  );

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(HCLK_PERIOD_NS / 2) hclk = ~hclk;

  // unknown control outputs, from the time each reset has reached them
  int  errors = 0;
  bit  core_checked = 0;
  bit  fabric_checked = 0;
  int  core_reset_edges = 0;
  int  fabric_reset_edges = 0;

  task automatic unknown(string name);
    errors++;
    if (errors <= 20) $error("%0.3f ns: %s is unknown", $realtime, name);
  endtask

  always @(posedge clk) begin
    if (rst_n === 1'b0 && core_reset_edges < RESET_REACH_CYCLES) core_reset_edges++;
    if (core_reset_edges >= RESET_REACH_CYCLES) core_checked = 1;
    if (core_checked) begin
      if ($isunknown(s_axis_tready)) unknown("s_axis_tready");
      if ($isunknown(m_axis_tvalid)) unknown("m_axis_tvalid");
      if ($isunknown(m_axi_awvalid)) unknown("m_axi_awvalid");
      if ($isunknown(m_axi_wvalid)) unknown("m_axi_wvalid");
      if ($isunknown(m_axi_bready)) unknown("m_axi_bready");
      if ($isunknown(m_axi_arvalid)) unknown("m_axi_arvalid");
      if ($isunknown(m_axi_rready)) unknown("m_axi_rready");
      if ($isunknown(scan_out)) unknown("scan_out");
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tlast, m_axis_tkeep})) unknown("m_axis_tlast or m_axis_tkeep");
      if (m_axi_wvalid === 1'b1 && $isunknown(m_axi_wlast)) unknown("m_axi_wlast");
      if (m_axi_awvalid === 1'b1 && $isunknown({m_axi_awid, m_axi_awaddr, m_axi_awlen})) unknown("m_axi_aw*");
      if (m_axi_arvalid === 1'b1 && $isunknown({m_axi_arid, m_axi_araddr, m_axi_arlen})) unknown("m_axi_ar*");
    end
  end

  always @(posedge hclk) begin
    if (hresetn === 1'b0 && fabric_reset_edges < 1) fabric_reset_edges++;
    if (fabric_reset_edges >= 1) fabric_checked = 1;
    if (fabric_checked) begin
      if ($isunknown(ahb_hreadyout)) unknown("ahb_hreadyout");
      if ($isunknown(ahb_hresp)) unknown("ahb_hresp");
    end
  end

  // AHB transfers, one at a time
  task automatic ahb_transfer(bit write, logic [31:0] address, logic [31:0] wdata, output logic [31:0] rdata);
    @(posedge hclk);
    #(SKEW_NS);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
    @(posedge hclk);
    #(SKEW_NS);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    @(posedge hclk);
    rdata = ahb_hrdata;
    if (!write && $isunknown(rdata)) unknown($sformatf("ahb_hrdata of register %h", address));
  endtask

  task automatic ahb_write(logic [31:0] address, logic [31:0] data);
    logic [31:0] ignored;
    ahb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic ahb_read(logic [31:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'd0, data);
  endtask

  // memory: writes kept by address, bursts answered in order
  logic [255:0] memory [logic [39:0]];
  logic [7:0]   write_ids [$];
  logic [39:0]  write_addresses [$];
  logic [7:0]   response_ids [$];
  logic [7:0]   read_ids [$];
  logic [39:0]  read_addresses [$];
  int           write_beat = 0;
  int           read_beat = 0;
  int           bursts_written = 0;
  int           bursts_read = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      write_ids.delete();
      write_addresses.delete();
      response_ids.delete();
      read_ids.delete();
      read_addresses.delete();
      write_beat = 0;
      read_beat = 0;
      #(SKEW_NS);
      m_axi_bvalid = 1'b0;
      m_axi_rvalid = 1'b0;
    end else begin
      if (m_axi_awvalid === 1'b1 && m_axi_awready) begin
        write_ids.push_back(m_axi_awid);
        write_addresses.push_back(m_axi_awaddr);
      end
      if (m_axi_wvalid === 1'b1 && m_axi_wready && write_addresses.size() != 0) begin
        memory[write_addresses[0] + 40'(32 * write_beat)] = m_axi_wdata;
        write_beat++;
        if (m_axi_wlast === 1'b1) begin
          response_ids.push_back(write_ids.pop_front());
          void'(write_addresses.pop_front());
          write_beat = 0;
          bursts_written++;
        end
      end
      if (m_axi_bvalid && m_axi_bready === 1'b1) void'(response_ids.pop_front());
      if (m_axi_arvalid === 1'b1 && m_axi_arready) begin
        read_ids.push_back(m_axi_arid);
        read_addresses.push_back(m_axi_araddr);
      end
      if (m_axi_rvalid && m_axi_rready === 1'b1) begin
        read_beat++;
        if (read_beat == 4) begin
          void'(read_ids.pop_front());
          void'(read_addresses.pop_front());
          read_beat = 0;
          bursts_read++;
        end
      end
      #(SKEW_NS);
      m_axi_bvalid = response_ids.size() != 0;
      m_axi_bid = response_ids.size() != 0 ? response_ids[0] : 8'd0;
      m_axi_rvalid = read_ids.size() != 0;
      if (read_ids.size() != 0) begin
        automatic logic [39:0] address = read_addresses[0] + 40'(32 * read_beat);
        m_axi_rid = read_ids[0];
        m_axi_rdata = memory.exists(address) ? memory[address] : 256'd0;
        m_axi_rlast = read_beat == 3;
      end
    end
  end

  // ingress beats
  logic [255:0] beat_data [$];
  logic         beat_last [$];
  int           results_seen = 0;
  bit           last_seen = 0;

  always @(posedge clk) begin
    if (s_axis_tvalid && s_axis_tready === 1'b1) begin
      void'(beat_data.pop_front());
      void'(beat_last.pop_front());
    end
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      results_seen += $countones(m_axis_tkeep) / 8;
      if (m_axis_tlast === 1'b1) last_seen = 1;
    end
    #(SKEW_NS);
    s_axis_tvalid = beat_data.size() != 0;
    if (beat_data.size() != 0) begin
      s_axis_tdata = beat_data[0];
      s_axis_tlast = beat_last[0];
    end
  end

  initial begin
    logic [31:0] status;
    int seed;
    logic [15:0] base;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    base = 16'h2b2b;
    void'($urandom(seed));
    rst_n = 1'b0;
    hresetn = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tkeep = '1;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
    m_axi_awready = 1'b1;
    m_axi_wready = 1'b1;
    m_axi_bvalid = 1'b0;
    m_axi_bid = '0;
    m_axi_bresp = '0;
    m_axi_arready = 1'b1;
    m_axi_rvalid = 1'b0;
    m_axi_rid = '0;
    m_axi_rdata = '0;
    m_axi_rresp = '0;
    m_axi_rlast = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_hwdata = '0;

    // both resets at their minimum lengths from an unknown start
    fork
      begin
        repeat (RST_CYCLES) @(posedge clk);
        #(SKEW_NS) rst_n = 1'b1;
      end
      begin
        repeat (HRST_CYCLES) @(posedge hclk);
        #(SKEW_NS) hresetn = 1'b1;
      end
    join

    // READY within the table clear and the snapshot age
    for (int polls = 0; polls < 200; polls++) begin
      ahb_read(32'h04, status);
      if (status[4] === 1'b1) break;
    end
    if (status[4] !== 1'b1) $error("READY not set after reset");

    // a query that spills in every lane it reaches: THRESHOLD 1
    ahb_write(32'h08, 32'd1);
    ahb_write(32'h0c, 32'(base));
    ahb_write(32'h10, 32'h0000_400);
    ahb_write(32'h14, 32'd4);
    for (int b = 0; b < 24; b++) begin
      logic [255:0] data;
      for (int i = 0; i < 4; i++) data[64*i +: 64] = {8'd0, base, 8'($urandom), $urandom};
      beat_data.push_back(data);
      beat_last.push_back(b == 23);
    end
    ahb_write(32'h00, 32'd1);

    for (int cycles = 0; cycles < 20000 && !last_seen; cycles++) @(posedge clk);
    if (!last_seen) $error("no result beat with TLAST");
    for (int polls = 0; polls < 100; polls++) begin
      ahb_read(32'h04, status);
      if (status[1] === 1'b1) break;
    end
    if (status[1] !== 1'b1) $error("DONE not set after the results");
    ahb_read(32'h18, status);
    ahb_read(32'h24, status);
    repeat (20) @(posedge clk);

    $display("%0d results, %0d bursts written, %0d read, %0d unknown outputs", results_seen, bursts_written,
             bursts_read, errors);
    if (bursts_written == 0 || bursts_read == 0) $error("the query spilled nothing");
    if (errors == 0) $display("XPROP PASS");
    $finish;
  end

  initial begin
    #200us;
    $error("watchdog expired");
    $finish;
  end

endmodule
