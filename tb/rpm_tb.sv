// Palomara-RPM top-level testbench
`timescale 1ns/1ps

module rpm_tb;
  import rpm_tb_pkg::*;
  import rpm_tb_runs::*;

  // clocks and resets
  logic core_clk;
  logic axil_clk;
  logic link_clk [PORTS];
  logic core_rst_n;
  logic axil_rst_n;
  logic link_rst_n [PORTS];

  // link ports
  logic [31:0] rx_data [PORTS];
  logic rx_valid [PORTS];
  logic rx_sop [PORTS];
  logic rx_eop [PORTS];
  logic rx_ready [PORTS];
  logic rx_credit [PORTS];
  logic [31:0] tx_data [PORTS];
  logic tx_valid [PORTS];
  logic tx_sop [PORTS];
  logic tx_eop [PORTS];
  logic tx_ready [PORTS];

  // engine streams
  logic [127:0] s_axis_tdata;
  logic [15:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic [9:0] s_axis_tuser;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic [15:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [13:0] m_axis_tuser;
  logic m_axis_tvalid;
  logic m_axis_tready;

  // register port
  logic [11:0] s_axil_awaddr;
  logic s_axil_awvalid;
  logic s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0] s_axil_wstrb;
  logic s_axil_wvalid;
  logic s_axil_wready;
  logic [1:0] s_axil_bresp;
  logic s_axil_bvalid;
  logic s_axil_bready;
  logic [11:0] s_axil_araddr;
  logic s_axil_arvalid;
  logic s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;
  logic s_axil_rvalid;
  logic s_axil_rready;

  // test ports
  logic scan_en;
  logic test_mode;
  logic [39:0] scan_in;
  logic [39:0] scan_out;

  rpm_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .p0_link_clk(link_clk[0]),
    .p0_link_rst_n(link_rst_n[0]),
    .p0_rx_data(rx_data[0]),
    .p0_rx_valid(rx_valid[0]),
    .p0_rx_sop(rx_sop[0]),
    .p0_rx_eop(rx_eop[0]),
    .p0_rx_ready(rx_ready[0]),
    .p0_rx_credit(rx_credit[0]),
    .p0_tx_data(tx_data[0]),
    .p0_tx_valid(tx_valid[0]),
    .p0_tx_sop(tx_sop[0]),
    .p0_tx_eop(tx_eop[0]),
    .p0_tx_ready(tx_ready[0]),
    .p1_link_clk(link_clk[1]),
    .p1_link_rst_n(link_rst_n[1]),
    .p1_rx_data(rx_data[1]),
    .p1_rx_valid(rx_valid[1]),
    .p1_rx_sop(rx_sop[1]),
    .p1_rx_eop(rx_eop[1]),
    .p1_rx_ready(rx_ready[1]),
    .p1_rx_credit(rx_credit[1]),
    .p1_tx_data(tx_data[1]),
    .p1_tx_valid(tx_valid[1]),
    .p1_tx_sop(tx_sop[1]),
    .p1_tx_eop(tx_eop[1]),
    .p1_tx_ready(tx_ready[1]),
    .p2_link_clk(link_clk[2]),
    .p2_link_rst_n(link_rst_n[2]),
    .p2_rx_data(rx_data[2]),
    .p2_rx_valid(rx_valid[2]),
    .p2_rx_sop(rx_sop[2]),
    .p2_rx_eop(rx_eop[2]),
    .p2_rx_ready(rx_ready[2]),
    .p2_rx_credit(rx_credit[2]),
    .p2_tx_data(tx_data[2]),
    .p2_tx_valid(tx_valid[2]),
    .p2_tx_sop(tx_sop[2]),
    .p2_tx_eop(tx_eop[2]),
    .p2_tx_ready(tx_ready[2]),
    .p3_link_clk(link_clk[3]),
    .p3_link_rst_n(link_rst_n[3]),
    .p3_rx_data(rx_data[3]),
    .p3_rx_valid(rx_valid[3]),
    .p3_rx_sop(rx_sop[3]),
    .p3_rx_eop(rx_eop[3]),
    .p3_rx_ready(rx_ready[3]),
    .p3_rx_credit(rx_credit[3]),
    .p3_tx_data(tx_data[3]),
    .p3_tx_valid(tx_valid[3]),
    .p3_tx_sop(tx_sop[3]),
    .p3_tx_eop(tx_eop[3]),
    .p3_tx_ready(tx_ready[3]),
    .p4_link_clk(link_clk[4]),
    .p4_link_rst_n(link_rst_n[4]),
    .p4_rx_data(rx_data[4]),
    .p4_rx_valid(rx_valid[4]),
    .p4_rx_sop(rx_sop[4]),
    .p4_rx_eop(rx_eop[4]),
    .p4_rx_ready(rx_ready[4]),
    .p4_rx_credit(rx_credit[4]),
    .p4_tx_data(tx_data[4]),
    .p4_tx_valid(tx_valid[4]),
    .p4_tx_sop(tx_sop[4]),
    .p4_tx_eop(tx_eop[4]),
    .p4_tx_ready(tx_ready[4]),
    .p5_link_clk(link_clk[5]),
    .p5_link_rst_n(link_rst_n[5]),
    .p5_rx_data(rx_data[5]),
    .p5_rx_valid(rx_valid[5]),
    .p5_rx_sop(rx_sop[5]),
    .p5_rx_eop(rx_eop[5]),
    .p5_rx_ready(rx_ready[5]),
    .p5_rx_credit(rx_credit[5]),
    .p5_tx_data(tx_data[5]),
    .p5_tx_valid(tx_valid[5]),
    .p5_tx_sop(tx_sop[5]),
    .p5_tx_eop(tx_eop[5]),
    .p5_tx_ready(tx_ready[5]),
    .p6_link_clk(link_clk[6]),
    .p6_link_rst_n(link_rst_n[6]),
    .p6_rx_data(rx_data[6]),
    .p6_rx_valid(rx_valid[6]),
    .p6_rx_sop(rx_sop[6]),
    .p6_rx_eop(rx_eop[6]),
    .p6_rx_ready(rx_ready[6]),
    .p6_rx_credit(rx_credit[6]),
    .p6_tx_data(tx_data[6]),
    .p6_tx_valid(tx_valid[6]),
    .p6_tx_sop(tx_sop[6]),
    .p6_tx_eop(tx_eop[6]),
    .p6_tx_ready(tx_ready[6]),
    .p7_link_clk(link_clk[7]),
    .p7_link_rst_n(link_rst_n[7]),
    .p7_rx_data(rx_data[7]),
    .p7_rx_valid(rx_valid[7]),
    .p7_rx_sop(rx_sop[7]),
    .p7_rx_eop(rx_eop[7]),
    .p7_rx_ready(rx_ready[7]),
    .p7_rx_credit(rx_credit[7]),
    .p7_tx_data(tx_data[7]),
    .p7_tx_valid(tx_valid[7]),
    .p7_tx_sop(tx_sop[7]),
    .p7_tx_eop(tx_eop[7]),
    .p7_tx_ready(tx_ready[7]),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // bench components
  for (genvar port = 0; port < PORTS; port++) begin : link
    rpm_link_agent #(.PORT(port)) agent (
      .link_clk(link_clk[port]),
      .link_rst_n(link_rst_n[port]),
      .rx_data(rx_data[port]),
      .rx_valid(rx_valid[port]),
      .rx_sop(rx_sop[port]),
      .rx_eop(rx_eop[port]),
      .rx_ready(rx_ready[port]),
      .rx_credit(rx_credit[port]),
      .tx_data(tx_data[port]),
      .tx_valid(tx_valid[port]),
      .tx_sop(tx_sop[port]),
      .tx_eop(tx_eop[port]),
      .tx_ready(tx_ready[port])
    );

    // Each link clock gets its own phase, and stops low while a run holds it stopped.
    initial begin
      link_clk[port] = 1'b0;
      #(0.11 + 0.37 * port);
      forever begin
        #1.6;
        if (!link_clk[port] && !link_clock_stopped[port]) count_link_edge(port, link_rst_n[port]);
        if (link_clk[port] || !link_clock_stopped[port]) link_clk[port] = ~link_clk[port];
      end
    end
  end

  rpm_engine engine (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tkeep(s_axis_tkeep),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready)
  );

  rpm_upstream_monitor upstream (
    .core_clk(core_clk),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready)
  );

  // A stopped link clock leaves the port's link outputs as its reset drove them
  bit stopped_pins_reported [PORTS] = '{default: 1'b0};

  always @(posedge core_clk) begin
    for (int port = 0; port < PORTS; port++) begin
      if (link_clock_stopped[port] && !stopped_pins_reported[port] && (rx_ready[port] || rx_credit[port] || tx_valid[port])) begin
        fail($sformatf("port %0d: rx_ready %0d, rx_credit %0d, tx_valid %0d with the link clock stopped", port,
                       rx_ready[port], rx_credit[port], tx_valid[port]));
        stopped_pins_reported[port] = 1'b1;
      end
      if (!link_clock_stopped[port]) stopped_pins_reported[port] = 1'b0;
    end
  end

  real master_negedge_ns = -1.0;

  // Core and register clocks, rising together on every second core edge
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.176;
    core_clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      count_core_edge(core_rst_n);
      if (!axil_clk) count_axil_edge(axil_rst_n);
      core_clk = 1'b1;
      axil_clk = ~axil_clk;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk) -> core_tick;

  // Stop on a hung run or a flood of errors
  initial begin
    forever begin
      #1000.0;
      if (now_ns() > watchdog_ns && !ending) begin
        fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, now_ns()));
        report_leftovers();
        end_run();
      end
    end
  end

  always @(posedge core_clk) begin
    if (error_count >= 25 && !ending) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      end_run();
    end
  end

  // Register port held off by each reset
  int core_reset_reported = -1;
  int axil_reset_reported = -1;
  int response_reported = -1;
  int write_addresses_open = 0;
  int write_data_open = 0;
  int reads_open = 0;

  always @(posedge axil_clk) begin
    if (core_reset_edges(CORE_RESET_FIRST_EDGE, CORE_RESET_REGISTER_AFTER)
        && (s_axil_awready || s_axil_wready || s_axil_arready) && core_reset_reported != core_reset_count) begin
      fail($sformatf("awready %0d, wready %0d, arready %0d at an axil edge on %s", s_axil_awready, s_axil_wready,
                     s_axil_arready, reset_position("core", core_reset_edge, core_release_edge)));
      core_reset_reported = core_reset_count;
    end

    // Drop every transfer accepted before the register reset's second edge
    if (axil_reset_edges(AXIL_RESET_FIRST_EDGE, AXIL_RESET_AFTER)) begin
      if ((s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid)
          && axil_reset_reported != axil_reset_count) begin
        fail($sformatf("awready %0d, wready %0d, arready %0d, bvalid %0d, rvalid %0d at %s", s_axil_awready,
                       s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid,
                       reset_position("register", axil_reset_edge, axil_release_edge)));
        axil_reset_reported = axil_reset_count;
      end
      write_addresses_open = 0;
      write_data_open = 0;
      reads_open = 0;
    end else begin

      // Check each response against the transfers still open
      if (axil_rst_n && response_reported != axil_reset_count) begin
        if (s_axil_bvalid && (write_addresses_open == 0 || write_data_open == 0)) begin
          fail($sformatf("bvalid with no write open, %0.1f ns after a register reset", now_ns() - axil_reset_release_ns));
          response_reported = axil_reset_count;
        end
        if (s_axil_rvalid && reads_open == 0) begin
          fail($sformatf("rvalid with no read open, %0.1f ns after a register reset", now_ns() - axil_reset_release_ns));
          response_reported = axil_reset_count;
        end
      end
      if (s_axil_bvalid && s_axil_bready && write_addresses_open > 0 && write_data_open > 0) begin
        write_addresses_open--;
        write_data_open--;
      end
      if (s_axil_rvalid && s_axil_rready && reads_open > 0) reads_open--;
      if (s_axil_awvalid && s_axil_awready) write_addresses_open++;
      if (s_axil_wvalid && s_axil_wready) write_data_open++;
      if (s_axil_arvalid && s_axil_arready) reads_open++;
    end
  end

  // Traffic generators
  always @(posedge core_clk) begin
    if (!core_in_reset) begin
      for (int port = 0; port < PORTS; port++) begin
        if (line_rate_traffic && engine_queue[port].size() < 2) queue_line_rate(port);
        if (background_ports[port] && engine_queue[port].size() == 0 && DESC_DEPTH - credit_requests[port] < 6)
          queue_mixed(port);
        if (stream_ports[port] && device_queue[port].size() < 2) queue_stream(port);
      end
    end
  end

  // AXI4-Lite master
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                            input logic [3:0] strobe = 4'hF);
    bit address_done;
    bit data_done;
    int waited;
    response = 2'bxx;
    axil_aborted = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    waited = 0;
    if (now_ns() != master_negedge_ns) @(negedge axil_clk);
    s_axil_awaddr <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= data;
    s_axil_wstrb <= strobe;
    s_axil_wvalid <= 1'b1;
    s_axil_bready <= 1'b1;
    forever begin
      @(posedge axil_clk);
      if (!axil_rst_n) begin
        axil_aborted = 1'b1;
        break;
      end
      if (s_axil_bvalid && address_done && data_done) begin
        response = s_axil_bresp;
        axil_response_ns = now_ns();
        break;
      end
      if (s_axil_bvalid) fail($sformatf("bvalid for %03h before its write was accepted", address));
      if (s_axil_awvalid && s_axil_awready) address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready) data_done = 1'b1;
      @(negedge axil_clk);
      if (address_done) s_axil_awvalid <= 1'b0;
      if (data_done) s_axil_wvalid <= 1'b0;
      waited++;
      if (waited > 4000) begin
        fail($sformatf("AXI4-Lite write to %03h never answered", address));
        break;
      end
    end
    @(negedge axil_clk);
    master_negedge_ns = now_ns();
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_bready <= 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                           input bit at_negedge = 1'b0);
    bit address_done;
    int waited;
    data = 'x;
    response = 2'bxx;
    axil_aborted = 1'b0;
    address_done = 1'b0;
    waited = 0;
    if (!at_negedge && now_ns() != master_negedge_ns) @(negedge axil_clk);
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    s_axil_rready <= 1'b1;
    forever begin
      @(posedge axil_clk);
      if (!axil_rst_n) begin
        axil_aborted = 1'b1;
        break;
      end
      if (s_axil_rvalid && address_done) begin
        data = s_axil_rdata;
        response = s_axil_rresp;
        axil_response_ns = now_ns();
        break;
      end
      if (s_axil_rvalid) fail($sformatf("rvalid for %03h before its read was accepted", address));
      if (s_axil_arvalid && s_axil_arready) address_done = 1'b1;
      @(negedge axil_clk);
      if (address_done) s_axil_arvalid <= 1'b0;
      waited++;
      if (waited > 4000) begin
        fail($sformatf("AXI4-Lite read of %03h never answered", address));
        break;
      end
    end
    @(negedge axil_clk);
    master_negedge_ns = now_ns();
    s_axil_arvalid <= 1'b0;
    s_axil_rready <= 1'b0;
  endtask

  // Present a write and a read of one address in the same cycle. The order tells which was accepted first.
  task automatic axil_write_read(input logic [11:0] address, input logic [31:0] data, output logic [31:0] read_data,
                                 output int order);
    int cycle;
    int write_cycle;
    int read_cycle;
    bit address_done;
    bit data_done;
    bit read_done;
    bit write_answered;
    bit read_answered;
    cycle = 0;
    write_cycle = -1;
    read_cycle = -1;
    address_done = 1'b0;
    data_done = 1'b0;
    read_done = 1'b0;
    write_answered = 1'b0;
    read_answered = 1'b0;
    @(negedge axil_clk);
    s_axil_awaddr <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= data;
    s_axil_wstrb <= 4'hF;
    s_axil_wvalid <= 1'b1;
    s_axil_bready <= 1'b1;
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    s_axil_rready <= 1'b1;
    while (!(write_answered && read_answered) && cycle < 4000) begin
      @(posedge axil_clk);
      cycle++;
      if (s_axil_bvalid && address_done && data_done) write_answered = 1'b1;
      if (s_axil_rvalid && read_done && !read_answered) begin
        read_answered = 1'b1;
        read_data = s_axil_rdata;
        if (s_axil_rresp != 2'b00) fail($sformatf("read of %03h answered %0d", address, s_axil_rresp));
      end
      if (s_axil_awvalid && s_axil_awready) address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready) data_done = 1'b1;
      if (s_axil_arvalid && s_axil_arready) read_done = 1'b1;
      if (address_done && data_done && write_cycle < 0) write_cycle = cycle;
      if (read_done && read_cycle < 0) read_cycle = cycle;
      @(negedge axil_clk);
      if (address_done) s_axil_awvalid <= 1'b0;
      if (data_done) s_axil_wvalid <= 1'b0;
      if (read_done) s_axil_arvalid <= 1'b0;
      if (write_answered) s_axil_bready <= 1'b0;
      if (read_answered) s_axil_rready <= 1'b0;
    end
    if (!(write_answered && read_answered)) fail($sformatf("write and read of %03h never answered", address));
    order = (read_cycle < write_cycle) ? -1 : (read_cycle == write_cycle) ? 0 : 1;
    s_axil_bready <= 1'b0;
    s_axil_rready <= 1'b0;
  endtask

  // Leave an accepted access waiting with its response ready low, assert the register reset for the given
  // axil cycles, and raise the response ready with the pin. A read of TIMEOUT is offered in that same cycle.
  task automatic axil_cut(input bit write, input logic [11:0] address, input logic [31:0] data, input int cycles);
    bit address_done;
    bit data_done;
    int waited;
    axil_aborted = 1'b0;
    address_done = 1'b0;
    data_done = !write;
    waited = 0;
    if (now_ns() != master_negedge_ns) @(negedge axil_clk);
    if (write) begin
      s_axil_awaddr <= address;
      s_axil_awvalid <= 1'b1;
      s_axil_wdata <= data;
      s_axil_wstrb <= 4'hF;
      s_axil_wvalid <= 1'b1;
      s_axil_bready <= 1'b0;
    end else begin
      s_axil_araddr <= address;
      s_axil_arvalid <= 1'b1;
      s_axil_rready <= 1'b0;
    end

    // Wait for the response with ready low
    forever begin
      @(posedge axil_clk);
      if (address_done && data_done && (write ? s_axil_bvalid : s_axil_rvalid)) break;
      if (s_axil_awvalid && s_axil_awready || s_axil_arvalid && s_axil_arready) address_done = 1'b1;
      if (s_axil_wvalid && s_axil_wready) data_done = 1'b1;
      @(negedge axil_clk);
      if (address_done) begin
        s_axil_awvalid <= 1'b0;
        s_axil_arvalid <= 1'b0;
      end
      if (data_done) s_axil_wvalid <= 1'b0;
      waited++;
      if (waited > 100) begin
        fail($sformatf("AXI4-Lite %s of %03h never answered", write ? "write" : "read", address));
        return;
      end
    end
    note($sformatf("%s of %03h accepted and answered, %s held low", write ? "write" : "read", address,
                   write ? "bready" : "rready"));

    // Hold the response for one more cycle, then reset across it
    @(negedge axil_clk);
    @(negedge axil_clk);
    axil_rst_n = 1'b0;
    axil_reset_begin();
    #(cycles * 2.0 * core_period_ns);
    axil_rst_n = 1'b1;
    axil_reset_end();
    s_axil_bready <= 1'b1;
    s_axil_rready <= 1'b1;
    axil_read(REG_TIMEOUT, access_read_data, access_response, 1'b1);
    if (access_read_data !== TIMEOUT_RESET_VALUE || access_response != 2'b00)
      fail($sformatf("first read after a register reset gave %08h, response %0d", access_read_data, access_response));
    s_axil_bready <= 1'b0;
  endtask

  // Register master, serving one access at a time
  initial begin
    forever begin
      wait (access_pending);
      case (access_kind)
        ACCESS_READ: axil_read(access_address, access_read_data, access_response, access_at_negedge);
        ACCESS_WRITE: axil_write(access_address, access_data, access_response, access_strobe);
        ACCESS_READ_CUT: axil_cut(1'b0, access_address, access_data, access_reset_cycles);
        ACCESS_WRITE_CUT: axil_cut(1'b1, access_address, access_data, access_reset_cycles);
        default: axil_write_read(access_address, access_data, access_read_data, access_order);
      endcase
      access_pending = 1'b0;
    end
  end

  // Reset driver
  task automatic wait_link_negedge(int port);
    case (port)
      0: @(negedge link_clk[0]);
      1: @(negedge link_clk[1]);
      2: @(negedge link_clk[2]);
      3: @(negedge link_clk[3]);
      4: @(negedge link_clk[4]);
      5: @(negedge link_clk[5]);
      6: @(negedge link_clk[6]);
      default: @(negedge link_clk[7]);
    endcase
  endtask

  initial begin
    forever begin
      wait (reset_pending);
      case (reset_kind)
        // Release a quarter cycle ahead of the falling edge, so that the engine, which drives on that edge,
        // always sees the pin high there and offers its next beat in the first cycle after the reset.
        RESET_CORE: begin
          @(negedge core_clk);
          core_rst_n = 1'b0;
          core_reset_begin();
          #(reset_cycles * core_period_ns - core_period_ns / 4.0);
          core_rst_n = 1'b1;
          core_reset_end();
        end

        // Release the register reset with a TIMEOUT read waiting in its first cycle.
        RESET_AXIL: begin
          @(negedge axil_clk);
          axil_rst_n = 1'b0;
          axil_reset_begin();
          #(reset_cycles * 2.0 * core_period_ns);
          axil_rst_n = 1'b1;
          axil_reset_end();
          access_kind = ACCESS_READ;
          access_address = REG_TIMEOUT;
          access_at_negedge = 1'b1;
          access_pending = 1'b1;
          wait (!access_pending);
          if (access_read_data !== TIMEOUT_RESET_VALUE || access_response != 2'b00)
            fail($sformatf("first read after a register reset gave %08h, response %0d", access_read_data,
                           access_response));
        end

        RESET_LINK: begin
          wait_link_negedge(reset_port);
          link_rst_n[reset_port] = 1'b0;
          link_reset_begin(reset_port);
          #(reset_cycles * 3.2);
          link_rst_n[reset_port] = 1'b1;
          link_reset_end(reset_port);
        end

        RESET_LINK_HOLD: begin
          wait_link_negedge(reset_port);
          link_rst_n[reset_port] = 1'b0;
          link_reset_begin(reset_port);
        end

        RESET_LINK_RELEASE: begin
          wait_link_negedge(reset_port);
          link_rst_n[reset_port] = 1'b1;
          link_reset_end(reset_port);
        end

        // Assert or release a link reset while its clock is stopped, between core edges
        RESET_LINK_HOLD_STOPPED: begin
          @(negedge core_clk);
          link_rst_n[reset_port] = 1'b0;
          link_reset_begin(reset_port);
        end

        RESET_LINK_RELEASE_STOPPED: begin
          @(negedge core_clk);
          link_rst_n[reset_port] = 1'b1;
          link_reset_end(reset_port);
        end

        default: begin
          for (int port = 0; port < PORTS; port++) begin
            wait_link_negedge(port);
            link_rst_n[port] = 1'b1;
            link_reset_end(port);
          end
          @(negedge axil_clk);
          axil_rst_n = 1'b1;
          axil_reset_end();
          @(negedge core_clk);
          core_rst_n = 1'b1;
          core_reset_end();
        end
      endcase
      reset_pending = 1'b0;
    end
  end

  // Link reset pulse of each port
  for (genvar port = 0; port < PORTS; port++) begin : pulse
    initial begin
      forever begin
        wait (link_pulse_pending[port]);
        wait_link_negedge(port);
        link_rst_n[port] = 1'b0;
        link_reset_begin(port);
        #(link_pulse_cycles[port] * 3.2);
        link_rst_n[port] = 1'b1;
        link_reset_end(port);
        link_pulse_pending[port] = 1'b0;
      end
    end
  end

  // Hold the assertions off until the initial reset has acted. The gate-level runs start
  // every register at random or all ones, so the design's own checks would judge state
  // that the reset has not yet cleared; 32 core cycles cover the link domain's synchronizers.
  initial begin
    $assertoff;
    repeat (32) @(posedge core_clk);
    $asserton;
  end

  // Start in reset and hand over to the selected run
  initial begin
    rpm_runs runs;
    int seed;
    clear_run_state();
    core_rst_n = 1'b0;
    axil_rst_n = 1'b0;
    foreach (link_rst_n[port]) link_rst_n[port] = 1'b0;
    core_in_reset = 1'b1;
    core_reset_assert_ns = 0.0;
    axil_in_reset = 1'b1;
    axil_reset_assert_ns = 0.0;
    foreach (link_rst_n[port]) begin
      link_in_reset[port] = 1'b1;
      link_reset_assert_ns[port] = 0.0;
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    runs = new;
    runs.bring_up();
    note($sformatf("run %s", test_name));
    runs.run(test_name);
  end

endmodule
