// Palomara-RPM block top

module rpm_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         axil_clk,
  input  logic         axil_rst_n,

  input  logic         p0_link_clk,
  input  logic         p0_link_rst_n,
  input  logic [31:0]  p0_rx_data,
  input  logic         p0_rx_valid,
  input  logic         p0_rx_sop,
  input  logic         p0_rx_eop,
  output logic         p0_rx_ready,
  output logic         p0_rx_credit,
  output logic [31:0]  p0_tx_data,
  output logic         p0_tx_valid,
  output logic         p0_tx_sop,
  output logic         p0_tx_eop,
  input  logic         p0_tx_ready,

  input  logic         p1_link_clk,
  input  logic         p1_link_rst_n,
  input  logic [31:0]  p1_rx_data,
  input  logic         p1_rx_valid,
  input  logic         p1_rx_sop,
  input  logic         p1_rx_eop,
  output logic         p1_rx_ready,
  output logic         p1_rx_credit,
  output logic [31:0]  p1_tx_data,
  output logic         p1_tx_valid,
  output logic         p1_tx_sop,
  output logic         p1_tx_eop,
  input  logic         p1_tx_ready,

  input  logic         p2_link_clk,
  input  logic         p2_link_rst_n,
  input  logic [31:0]  p2_rx_data,
  input  logic         p2_rx_valid,
  input  logic         p2_rx_sop,
  input  logic         p2_rx_eop,
  output logic         p2_rx_ready,
  output logic         p2_rx_credit,
  output logic [31:0]  p2_tx_data,
  output logic         p2_tx_valid,
  output logic         p2_tx_sop,
  output logic         p2_tx_eop,
  input  logic         p2_tx_ready,

  input  logic         p3_link_clk,
  input  logic         p3_link_rst_n,
  input  logic [31:0]  p3_rx_data,
  input  logic         p3_rx_valid,
  input  logic         p3_rx_sop,
  input  logic         p3_rx_eop,
  output logic         p3_rx_ready,
  output logic         p3_rx_credit,
  output logic [31:0]  p3_tx_data,
  output logic         p3_tx_valid,
  output logic         p3_tx_sop,
  output logic         p3_tx_eop,
  input  logic         p3_tx_ready,

  input  logic         p4_link_clk,
  input  logic         p4_link_rst_n,
  input  logic [31:0]  p4_rx_data,
  input  logic         p4_rx_valid,
  input  logic         p4_rx_sop,
  input  logic         p4_rx_eop,
  output logic         p4_rx_ready,
  output logic         p4_rx_credit,
  output logic [31:0]  p4_tx_data,
  output logic         p4_tx_valid,
  output logic         p4_tx_sop,
  output logic         p4_tx_eop,
  input  logic         p4_tx_ready,

  input  logic         p5_link_clk,
  input  logic         p5_link_rst_n,
  input  logic [31:0]  p5_rx_data,
  input  logic         p5_rx_valid,
  input  logic         p5_rx_sop,
  input  logic         p5_rx_eop,
  output logic         p5_rx_ready,
  output logic         p5_rx_credit,
  output logic [31:0]  p5_tx_data,
  output logic         p5_tx_valid,
  output logic         p5_tx_sop,
  output logic         p5_tx_eop,
  input  logic         p5_tx_ready,

  input  logic         p6_link_clk,
  input  logic         p6_link_rst_n,
  input  logic [31:0]  p6_rx_data,
  input  logic         p6_rx_valid,
  input  logic         p6_rx_sop,
  input  logic         p6_rx_eop,
  output logic         p6_rx_ready,
  output logic         p6_rx_credit,
  output logic [31:0]  p6_tx_data,
  output logic         p6_tx_valid,
  output logic         p6_tx_sop,
  output logic         p6_tx_eop,
  input  logic         p6_tx_ready,

  input  logic         p7_link_clk,
  input  logic         p7_link_rst_n,
  input  logic [31:0]  p7_rx_data,
  input  logic         p7_rx_valid,
  input  logic         p7_rx_sop,
  input  logic         p7_rx_eop,
  output logic         p7_rx_ready,
  output logic         p7_rx_credit,
  output logic [31:0]  p7_tx_data,
  output logic         p7_tx_valid,
  output logic         p7_tx_sop,
  output logic         p7_tx_eop,
  input  logic         p7_tx_ready,

  input  logic [127:0] s_axis_tdata,
  input  logic [15:0]  s_axis_tkeep,
  input  logic         s_axis_tlast,
  input  logic [9:0]   s_axis_tuser,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic [13:0]  m_axis_tuser,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // The address bits below the word are not decoded, since wstrb selects the bytes
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  s_axil_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         scan_en,
  input  logic         test_mode,
  // The top's own chains and the slice chain outputs are joined by scan stitching
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out
);

  // Resets

  logic core_rst_sync_n;
  logic rst_n;
  logic axil_rst_sync_n;

  rpm_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_raw_n (core_rst_n),
    .rst_n     (core_rst_sync_n)
  );

  // Register the synchronized core reset for the slices, and once more for the top's own logic,
  // since each slice registers it again at its boundary; every level then leaves reset on the same edge.
  // Each slice gets a copy of its own to keep the fanout of each copy small. The copies are cleared
  // as soon as the synchronized reset asserts and follow its release one and two edges later.
  logic [3:0] slice_rst_n;

  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      slice_rst_n <= '0;
      rst_n <= 1'b0;
    end else begin
      slice_rst_n <= '1;
      rst_n <= slice_rst_n[0];
    end
  end

  rpm_reset_sync u_axil_reset_sync (
    .clk       (axil_clk),
    .rst_raw_n (axil_rst_n),
    .rst_n     (axil_rst_sync_n)
  );

  // Switch ports of the slices

  logic [7:0]        dn_valid;
  logic [3:0][127:0] dn_data;
  logic [3:0][15:0]  dn_keep;
  logic [3:0]        dn_last;
  logic [3:0][6:0]   dn_tag;
  logic [7:0]        up_req;
  logic [7:0][6:0]   up_beats;
  logic [7:0]        up_grant;
  logic [7:0]        up_valid;
  logic [7:0][127:0] up_data;
  logic [7:0][15:0]  up_keep;
  logic [7:0]        up_last;
  logic [7:0][6:0]   up_tag;
  logic [7:0]        up_matched;
  logic [7:0]        up_cpl;
  logic [7:0][1:0]   up_status;
  logic [7:0]        link_up;
  logic [7:0]        cfg_timeout;
  logic [3:0][7:0]   slice_scan_out;

  // Port slices

  rpm_slice u_slice0 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[0]),
    .p0_link_clk      (p0_link_clk),
    .p0_link_rst_n    (p0_link_rst_n),
    .p0_rx_data       (p0_rx_data),
    .p0_rx_valid      (p0_rx_valid),
    .p0_rx_sop        (p0_rx_sop),
    .p0_rx_eop        (p0_rx_eop),
    .p0_rx_ready      (p0_rx_ready),
    .p0_rx_credit     (p0_rx_credit),
    .p0_tx_data       (p0_tx_data),
    .p0_tx_valid      (p0_tx_valid),
    .p0_tx_sop        (p0_tx_sop),
    .p0_tx_eop        (p0_tx_eop),
    .p0_tx_ready      (p0_tx_ready),
    .p1_link_clk      (p1_link_clk),
    .p1_link_rst_n    (p1_link_rst_n),
    .p1_rx_data       (p1_rx_data),
    .p1_rx_valid      (p1_rx_valid),
    .p1_rx_sop        (p1_rx_sop),
    .p1_rx_eop        (p1_rx_eop),
    .p1_rx_ready      (p1_rx_ready),
    .p1_rx_credit     (p1_rx_credit),
    .p1_tx_data       (p1_tx_data),
    .p1_tx_valid      (p1_tx_valid),
    .p1_tx_sop        (p1_tx_sop),
    .p1_tx_eop        (p1_tx_eop),
    .p1_tx_ready      (p1_tx_ready),
    .sw_p0_dn_valid   (dn_valid[0]),
    .sw_p0_dn_data    (dn_data[0]),
    .sw_p0_dn_keep    (dn_keep[0]),
    .sw_p0_dn_last    (dn_last[0]),
    .sw_p0_dn_tag     (dn_tag[0]),
    .sw_p0_up_req     (up_req[0]),
    .sw_p0_up_beats   (up_beats[0]),
    .sw_p0_up_grant   (up_grant[0]),
    .sw_p0_up_valid   (up_valid[0]),
    .sw_p0_up_data    (up_data[0]),
    .sw_p0_up_keep    (up_keep[0]),
    .sw_p0_up_last    (up_last[0]),
    .sw_p0_up_tag     (up_tag[0]),
    .sw_p0_up_matched (up_matched[0]),
    .sw_p0_up_cpl     (up_cpl[0]),
    .sw_p0_up_status  (up_status[0]),
    .sw_p0_up_link_up (link_up[0]),
    .sw_p1_dn_valid   (dn_valid[1]),
    .sw_p1_dn_data    (dn_data[0]),
    .sw_p1_dn_keep    (dn_keep[0]),
    .sw_p1_dn_last    (dn_last[0]),
    .sw_p1_dn_tag     (dn_tag[0]),
    .sw_p1_up_req     (up_req[1]),
    .sw_p1_up_beats   (up_beats[1]),
    .sw_p1_up_grant   (up_grant[1]),
    .sw_p1_up_valid   (up_valid[1]),
    .sw_p1_up_data    (up_data[1]),
    .sw_p1_up_keep    (up_keep[1]),
    .sw_p1_up_last    (up_last[1]),
    .sw_p1_up_tag     (up_tag[1]),
    .sw_p1_up_matched (up_matched[1]),
    .sw_p1_up_cpl     (up_cpl[1]),
    .sw_p1_up_status  (up_status[1]),
    .sw_p1_up_link_up (link_up[1]),
    .cfg_timeout      (cfg_timeout),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:0]),
    .scan_out         (slice_scan_out[0])
  );

  rpm_slice u_slice1 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[1]),
    .p0_link_clk      (p2_link_clk),
    .p0_link_rst_n    (p2_link_rst_n),
    .p0_rx_data       (p2_rx_data),
    .p0_rx_valid      (p2_rx_valid),
    .p0_rx_sop        (p2_rx_sop),
    .p0_rx_eop        (p2_rx_eop),
    .p0_rx_ready      (p2_rx_ready),
    .p0_rx_credit     (p2_rx_credit),
    .p0_tx_data       (p2_tx_data),
    .p0_tx_valid      (p2_tx_valid),
    .p0_tx_sop        (p2_tx_sop),
    .p0_tx_eop        (p2_tx_eop),
    .p0_tx_ready      (p2_tx_ready),
    .p1_link_clk      (p3_link_clk),
    .p1_link_rst_n    (p3_link_rst_n),
    .p1_rx_data       (p3_rx_data),
    .p1_rx_valid      (p3_rx_valid),
    .p1_rx_sop        (p3_rx_sop),
    .p1_rx_eop        (p3_rx_eop),
    .p1_rx_ready      (p3_rx_ready),
    .p1_rx_credit     (p3_rx_credit),
    .p1_tx_data       (p3_tx_data),
    .p1_tx_valid      (p3_tx_valid),
    .p1_tx_sop        (p3_tx_sop),
    .p1_tx_eop        (p3_tx_eop),
    .p1_tx_ready      (p3_tx_ready),
    .sw_p0_dn_valid   (dn_valid[2]),
    .sw_p0_dn_data    (dn_data[1]),
    .sw_p0_dn_keep    (dn_keep[1]),
    .sw_p0_dn_last    (dn_last[1]),
    .sw_p0_dn_tag     (dn_tag[1]),
    .sw_p0_up_req     (up_req[2]),
    .sw_p0_up_beats   (up_beats[2]),
    .sw_p0_up_grant   (up_grant[2]),
    .sw_p0_up_valid   (up_valid[2]),
    .sw_p0_up_data    (up_data[2]),
    .sw_p0_up_keep    (up_keep[2]),
    .sw_p0_up_last    (up_last[2]),
    .sw_p0_up_tag     (up_tag[2]),
    .sw_p0_up_matched (up_matched[2]),
    .sw_p0_up_cpl     (up_cpl[2]),
    .sw_p0_up_status  (up_status[2]),
    .sw_p0_up_link_up (link_up[2]),
    .sw_p1_dn_valid   (dn_valid[3]),
    .sw_p1_dn_data    (dn_data[1]),
    .sw_p1_dn_keep    (dn_keep[1]),
    .sw_p1_dn_last    (dn_last[1]),
    .sw_p1_dn_tag     (dn_tag[1]),
    .sw_p1_up_req     (up_req[3]),
    .sw_p1_up_beats   (up_beats[3]),
    .sw_p1_up_grant   (up_grant[3]),
    .sw_p1_up_valid   (up_valid[3]),
    .sw_p1_up_data    (up_data[3]),
    .sw_p1_up_keep    (up_keep[3]),
    .sw_p1_up_last    (up_last[3]),
    .sw_p1_up_tag     (up_tag[3]),
    .sw_p1_up_matched (up_matched[3]),
    .sw_p1_up_cpl     (up_cpl[3]),
    .sw_p1_up_status  (up_status[3]),
    .sw_p1_up_link_up (link_up[3]),
    .cfg_timeout      (cfg_timeout),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:8]),
    .scan_out         (slice_scan_out[1])
  );

  rpm_slice u_slice2 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[2]),
    .p0_link_clk      (p4_link_clk),
    .p0_link_rst_n    (p4_link_rst_n),
    .p0_rx_data       (p4_rx_data),
    .p0_rx_valid      (p4_rx_valid),
    .p0_rx_sop        (p4_rx_sop),
    .p0_rx_eop        (p4_rx_eop),
    .p0_rx_ready      (p4_rx_ready),
    .p0_rx_credit     (p4_rx_credit),
    .p0_tx_data       (p4_tx_data),
    .p0_tx_valid      (p4_tx_valid),
    .p0_tx_sop        (p4_tx_sop),
    .p0_tx_eop        (p4_tx_eop),
    .p0_tx_ready      (p4_tx_ready),
    .p1_link_clk      (p5_link_clk),
    .p1_link_rst_n    (p5_link_rst_n),
    .p1_rx_data       (p5_rx_data),
    .p1_rx_valid      (p5_rx_valid),
    .p1_rx_sop        (p5_rx_sop),
    .p1_rx_eop        (p5_rx_eop),
    .p1_rx_ready      (p5_rx_ready),
    .p1_rx_credit     (p5_rx_credit),
    .p1_tx_data       (p5_tx_data),
    .p1_tx_valid      (p5_tx_valid),
    .p1_tx_sop        (p5_tx_sop),
    .p1_tx_eop        (p5_tx_eop),
    .p1_tx_ready      (p5_tx_ready),
    .sw_p0_dn_valid   (dn_valid[4]),
    .sw_p0_dn_data    (dn_data[2]),
    .sw_p0_dn_keep    (dn_keep[2]),
    .sw_p0_dn_last    (dn_last[2]),
    .sw_p0_dn_tag     (dn_tag[2]),
    .sw_p0_up_req     (up_req[4]),
    .sw_p0_up_beats   (up_beats[4]),
    .sw_p0_up_grant   (up_grant[4]),
    .sw_p0_up_valid   (up_valid[4]),
    .sw_p0_up_data    (up_data[4]),
    .sw_p0_up_keep    (up_keep[4]),
    .sw_p0_up_last    (up_last[4]),
    .sw_p0_up_tag     (up_tag[4]),
    .sw_p0_up_matched (up_matched[4]),
    .sw_p0_up_cpl     (up_cpl[4]),
    .sw_p0_up_status  (up_status[4]),
    .sw_p0_up_link_up (link_up[4]),
    .sw_p1_dn_valid   (dn_valid[5]),
    .sw_p1_dn_data    (dn_data[2]),
    .sw_p1_dn_keep    (dn_keep[2]),
    .sw_p1_dn_last    (dn_last[2]),
    .sw_p1_dn_tag     (dn_tag[2]),
    .sw_p1_up_req     (up_req[5]),
    .sw_p1_up_beats   (up_beats[5]),
    .sw_p1_up_grant   (up_grant[5]),
    .sw_p1_up_valid   (up_valid[5]),
    .sw_p1_up_data    (up_data[5]),
    .sw_p1_up_keep    (up_keep[5]),
    .sw_p1_up_last    (up_last[5]),
    .sw_p1_up_tag     (up_tag[5]),
    .sw_p1_up_matched (up_matched[5]),
    .sw_p1_up_cpl     (up_cpl[5]),
    .sw_p1_up_status  (up_status[5]),
    .sw_p1_up_link_up (link_up[5]),
    .cfg_timeout      (cfg_timeout),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:16]),
    .scan_out         (slice_scan_out[2])
  );

  rpm_slice u_slice3 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_rst_n[3]),
    .p0_link_clk      (p6_link_clk),
    .p0_link_rst_n    (p6_link_rst_n),
    .p0_rx_data       (p6_rx_data),
    .p0_rx_valid      (p6_rx_valid),
    .p0_rx_sop        (p6_rx_sop),
    .p0_rx_eop        (p6_rx_eop),
    .p0_rx_ready      (p6_rx_ready),
    .p0_rx_credit     (p6_rx_credit),
    .p0_tx_data       (p6_tx_data),
    .p0_tx_valid      (p6_tx_valid),
    .p0_tx_sop        (p6_tx_sop),
    .p0_tx_eop        (p6_tx_eop),
    .p0_tx_ready      (p6_tx_ready),
    .p1_link_clk      (p7_link_clk),
    .p1_link_rst_n    (p7_link_rst_n),
    .p1_rx_data       (p7_rx_data),
    .p1_rx_valid      (p7_rx_valid),
    .p1_rx_sop        (p7_rx_sop),
    .p1_rx_eop        (p7_rx_eop),
    .p1_rx_ready      (p7_rx_ready),
    .p1_rx_credit     (p7_rx_credit),
    .p1_tx_data       (p7_tx_data),
    .p1_tx_valid      (p7_tx_valid),
    .p1_tx_sop        (p7_tx_sop),
    .p1_tx_eop        (p7_tx_eop),
    .p1_tx_ready      (p7_tx_ready),
    .sw_p0_dn_valid   (dn_valid[6]),
    .sw_p0_dn_data    (dn_data[3]),
    .sw_p0_dn_keep    (dn_keep[3]),
    .sw_p0_dn_last    (dn_last[3]),
    .sw_p0_dn_tag     (dn_tag[3]),
    .sw_p0_up_req     (up_req[6]),
    .sw_p0_up_beats   (up_beats[6]),
    .sw_p0_up_grant   (up_grant[6]),
    .sw_p0_up_valid   (up_valid[6]),
    .sw_p0_up_data    (up_data[6]),
    .sw_p0_up_keep    (up_keep[6]),
    .sw_p0_up_last    (up_last[6]),
    .sw_p0_up_tag     (up_tag[6]),
    .sw_p0_up_matched (up_matched[6]),
    .sw_p0_up_cpl     (up_cpl[6]),
    .sw_p0_up_status  (up_status[6]),
    .sw_p0_up_link_up (link_up[6]),
    .sw_p1_dn_valid   (dn_valid[7]),
    .sw_p1_dn_data    (dn_data[3]),
    .sw_p1_dn_keep    (dn_keep[3]),
    .sw_p1_dn_last    (dn_last[3]),
    .sw_p1_dn_tag     (dn_tag[3]),
    .sw_p1_up_req     (up_req[7]),
    .sw_p1_up_beats   (up_beats[7]),
    .sw_p1_up_grant   (up_grant[7]),
    .sw_p1_up_valid   (up_valid[7]),
    .sw_p1_up_data    (up_data[7]),
    .sw_p1_up_keep    (up_keep[7]),
    .sw_p1_up_last    (up_last[7]),
    .sw_p1_up_tag     (up_tag[7]),
    .sw_p1_up_matched (up_matched[7]),
    .sw_p1_up_cpl     (up_cpl[7]),
    .sw_p1_up_status  (up_status[7]),
    .sw_p1_up_link_up (link_up[7]),
    .cfg_timeout      (cfg_timeout),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[31:24]),
    .scan_out         (slice_scan_out[3])
  );

  // Bring each slice chain straight out; the top's own chains on the upper
  // eight bits are stitched by placement
  assign scan_out[31:0]  = slice_scan_out;
  assign scan_out[39:32] = '0;

  // Downstream staging

  logic [7:0]      head_valid;
  logic [7:0][6:0] head_beats;
  logic [7:0][1:0] head_class;
  logic [7:0][6:0] head_tag;
  logic [7:0]      next_valid;
  logic [7:0][6:0] next_beats;
  logic [7:0]      grant;
  logic [7:0]      beat_ready;
  logic [7:0]      beat_end;
  logic            read_valid;
  logic [2:0]      read_port;
  logic [127:0]    read_data;
  logic [15:0]     read_keep;
  logic            read_last;
  logic            length_error;
  logic [2:0]      length_error_port;

  rpm_dn_staging u_dn_staging (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .s_axis_tdata      (s_axis_tdata),
    .s_axis_tkeep      (s_axis_tkeep),
    .s_axis_tlast      (s_axis_tlast),
    .s_axis_tuser      (s_axis_tuser),
    .s_axis_tvalid     (s_axis_tvalid),
    .s_axis_tready     (s_axis_tready),
    .head_valid        (head_valid),
    .head_beats        (head_beats),
    .head_class        (head_class),
    .head_tag          (head_tag),
    .next_valid        (next_valid),
    .next_beats        (next_beats),
    .grant             (grant),
    .beat_ready        (beat_ready),
    .beat_end          (beat_end),
    .read_valid        (read_valid),
    .read_port         (read_port),
    .read_data         (read_data),
    .read_keep         (read_keep),
    .read_last         (read_last),
    .length_error      (length_error),
    .length_error_port (length_error_port)
  );

  // Transaction arbiter

  logic [7:0]      port_enable;
  logic            return_valid;
  logic [2:0]      return_port;
  logic [6:0]      return_beats;
  logic [6:0]      return_tag;
  logic            grant_valid;
  logic [2:0]      grant_port;
  logic [6:0]      grant_tag;
  logic [6:0]      grant_engine_tag;
  logic [6:0]      grant_beats;
  logic [1:0]      grant_class;
  logic [7:0][5:0] request_credit;
  logic [7:0][8:0] beat_credit;
  logic [7:0]      free_tags;

  rpm_txn_arbiter u_arbiter (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid),
    .head_beats       (head_beats),
    .head_class       (head_class),
    .head_tag         (head_tag),
    .next_valid       (next_valid),
    .next_beats       (next_beats),
    .port_enable      (port_enable),
    .return_valid     (return_valid),
    .return_port      (return_port),
    .return_beats     (return_beats),
    .return_tag       (return_tag),
    .grant            (grant),
    .grant_valid      (grant_valid),
    .grant_port       (grant_port),
    .grant_tag        (grant_tag),
    .grant_engine_tag (grant_engine_tag),
    .grant_beats      (grant_beats),
    .grant_class      (grant_class),
    .request_credit   (request_credit),
    .beat_credit      (beat_credit),
    .free_tags        (free_tags)
  );

  // Downstream switch

  logic        header_valid;
  logic [6:0]  header_tag;
  logic [63:0] header_words;

  rpm_dn_switch u_dn_switch (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .grant_valid  (grant_valid),
    .grant_port   (grant_port),
    .grant_tag    (grant_tag),
    .beat_ready   (beat_ready),
    .beat_end     (beat_end),
    .read_valid   (read_valid),
    .read_port    (read_port),
    .read_data    (read_data),
    .read_keep    (read_keep),
    .read_last    (read_last),
    .header_valid (header_valid),
    .header_tag   (header_tag),
    .header_words (header_words),
    .dn_valid     (dn_valid),
    .dn_data      (dn_data),
    .dn_keep      (dn_keep),
    .dn_last      (dn_last),
    .dn_tag       (dn_tag)
  );

  // Upstream switch

  logic         beat_sent;
  logic         packet_sent;
  logic [2:0]   packet_port;
  logic         packet_cpl;
  logic         packet_error;
  logic         merge_valid;
  logic         merge_first;
  logic [2:0]   merge_port;
  logic [127:0] merge_data;
  logic [15:0]  merge_keep;
  logic         merge_last;
  logic [6:0]   merge_tag;
  logic         merge_matched;
  logic         merge_cpl;
  logic [1:0]   merge_status;

  rpm_up_switch u_up_switch (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .up_req        (up_req),
    .up_beats      (up_beats),
    .up_grant      (up_grant),
    .up_valid      (up_valid),
    .up_data       (up_data),
    .up_keep       (up_keep),
    .up_last       (up_last),
    .up_tag        (up_tag),
    .up_matched    (up_matched),
    .up_cpl        (up_cpl),
    .up_status     (up_status),
    .beat_sent     (beat_sent),
    .packet_sent   (packet_sent),
    .merge_valid   (merge_valid),
    .merge_first   (merge_first),
    .merge_port    (merge_port),
    .merge_data    (merge_data),
    .merge_keep    (merge_keep),
    .merge_last    (merge_last),
    .merge_tag     (merge_tag),
    .merge_matched (merge_matched),
    .merge_cpl     (merge_cpl),
    .merge_status  (merge_status)
  );

  // Tag table

  logic [6:0]  lookup_tag;
  logic [63:0] last_error;

  rpm_tag_table u_tag_table (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .grant_valid      (grant_valid),
    .grant_tag        (grant_tag),
    .grant_engine_tag (grant_engine_tag),
    .grant_port       (grant_port),
    .grant_beats      (grant_beats),
    .grant_class      (grant_class),
    .header_valid     (header_valid),
    .header_tag       (header_tag),
    .header_words     (header_words),
    .merge_valid      (merge_valid),
    .merge_first      (merge_first),
    .merge_matched    (merge_matched),
    .merge_cpl        (merge_cpl),
    .merge_status     (merge_status),
    .merge_tag        (merge_tag),
    .lookup_tag       (lookup_tag),
    .return_valid     (return_valid),
    .return_port      (return_port),
    .return_beats     (return_beats),
    .return_tag       (return_tag),
    .last_error       (last_error)
  );

  // Upstream staging

  rpm_up_staging u_up_staging (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .merge_valid   (merge_valid),
    .merge_first   (merge_first),
    .merge_port    (merge_port),
    .merge_data    (merge_data),
    .merge_keep    (merge_keep),
    .merge_last    (merge_last),
    .merge_matched (merge_matched),
    .merge_cpl     (merge_cpl),
    .merge_status  (merge_status),
    .lookup_tag    (lookup_tag),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .beat_sent     (beat_sent),
    .packet_sent   (packet_sent),
    .packet_port   (packet_port),
    .packet_cpl    (packet_cpl),
    .packet_error  (packet_error)
  );

  // Register file

  rpm_regfile u_regfile (
    .axil_clk          (axil_clk),
    .axil_rst_n        (axil_rst_sync_n),
    .core_clk          (core_clk),
    .core_rst_n        (rst_n),
    .core_rst_early_n  (core_rst_sync_n),
    .scan_en           (scan_en),
    .s_axil_awaddr     (s_axil_awaddr[11:2]),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr[11:2]),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .grant_valid       (grant_valid),
    .grant_port        (grant_port),
    .grant_periodic    (grant_class[1]),
    .packet_sent       (packet_sent),
    .packet_port       (packet_port),
    .packet_cpl        (packet_cpl),
    .packet_error      (packet_error),
    .length_error      (length_error),
    .length_error_port (length_error_port),
    .link_up           (link_up),
    .request_credit    (request_credit),
    .beat_credit       (beat_credit),
    .free_tags         (free_tags),
    .last_error        (last_error),
    .cfg_timeout       (cfg_timeout),
    .port_enable       (port_enable)
  );

  // Completion-to-grant check

  // Time a completion from its header beat at the slice pins to the grant of its port, when the
  // port's head request waits for nothing but the request credit that the completion returns.
  // A completion is judged only if no other port is granted meanwhile, because the bound leaves
  // out round-robin order. The logic feeds only the assertion, so synthesis removes it.
  localparam int COMPLETION_TO_GRANT_CYCLES = 6;

  logic [7:0]      up_in_packet;
  logic [7:0]      credit_wait_start;
  logic [7:0]      credit_wait_end;
  logic [7:0]      credit_wait;
  logic [7:0]      credit_wait_shared;
  logic [7:0][2:0] credit_wait_cycles;
  logic [7:0]      credit_wait_judged;
  logic [2:0]      judged_cycles;
  logic [2:0]      judged_worst;

  for (genvar p = 0; p < 8; p++) begin : g_credit_wait
    logic other_grant;

    assign other_grant = |(grant & ~(8'd1 << p));
    assign credit_wait_start[p] = up_valid[p] & !up_in_packet[p] & up_matched[p] & up_cpl[p] & !credit_wait[p] &
                                  head_valid[p] & port_enable[p] & (request_credit[p] == 6'd0) &
                                  ({2'd0, head_beats[p]} <= beat_credit[p]);
    assign credit_wait_end[p] = grant[p] | (credit_wait_cycles[p] == 3'd7) | !head_valid[p] | !port_enable[p];
    assign credit_wait_judged[p] = credit_wait[p] & !credit_wait_shared[p] & !other_grant &
                                   (grant[p] | (credit_wait_cycles[p] == 3'd7));

    // Count up to 7, which stands for any count past the bound
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        up_in_packet[p] <= 1'b0;
        credit_wait[p] <= 1'b0;
        credit_wait_shared[p] <= 1'b0;
        credit_wait_cycles[p] <= 3'd0;
      end else begin
        up_in_packet[p] <= up_valid[p] ? !up_last[p] : up_in_packet[p];
        credit_wait[p] <= credit_wait_start[p] | (credit_wait[p] & !credit_wait_end[p]);
        credit_wait_shared[p] <= !credit_wait_start[p] & (credit_wait_shared[p] | other_grant);
        credit_wait_cycles[p] <= credit_wait_start[p] ? 3'd1 :
                                 credit_wait_cycles[p] + {2'd0, credit_wait_cycles[p] != 3'd7};
      end
    end
  end

  // Take the longest count judged in this cycle
  always_comb begin
    judged_cycles = 3'd0;
    for (int p = 0; p < 8; p++) begin
      judged_cycles = judged_cycles | (credit_wait_cycles[p] & {3{credit_wait_judged[p]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      judged_worst <= 3'd0;
    end else if ((credit_wait_judged != 8'd0) && (judged_cycles > judged_worst)) begin
      judged_worst <= judged_cycles;
    end
  end

  // Print each new maximum, so the last such line of a run gives the run's maximum
  always_ff @(posedge core_clk) begin
    if (rst_n && (credit_wait_judged != 8'd0) && (judged_cycles > judged_worst)) begin
      a_grant_after_completion: assert (judged_cycles <= 3'(COMPLETION_TO_GRANT_CYCLES))
        $display("completion_to_grant max %0d cycles", judged_cycles);
      else
        $error("completion_to_grant max %0d cycles, over the bound of %0d (7 stands for any count past it)",
               judged_cycles, COMPLETION_TO_GRANT_CYCLES);
    end
  end

endmodule
