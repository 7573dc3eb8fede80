// Palomara-RPM port slice

module rpm_slice
  import rpm_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Link port 0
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

  // Link port 1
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

  // Switch port 0
  input  logic         sw_p0_dn_valid,
  input  logic [127:0] sw_p0_dn_data,
  input  logic [15:0]  sw_p0_dn_keep,
  input  logic         sw_p0_dn_last,
  input  logic [6:0]   sw_p0_dn_tag,
  output logic         sw_p0_up_req,
  output logic [6:0]   sw_p0_up_beats,
  input  logic         sw_p0_up_grant,
  output logic         sw_p0_up_valid,
  output logic [127:0] sw_p0_up_data,
  output logic [15:0]  sw_p0_up_keep,
  output logic         sw_p0_up_last,
  output logic [6:0]   sw_p0_up_tag,
  output logic         sw_p0_up_matched,
  output logic         sw_p0_up_cpl,
  output logic [1:0]   sw_p0_up_status,
  output logic         sw_p0_up_link_up,

  // Switch port 1
  input  logic         sw_p1_dn_valid,
  input  logic [127:0] sw_p1_dn_data,
  input  logic [15:0]  sw_p1_dn_keep,
  input  logic         sw_p1_dn_last,
  input  logic [6:0]   sw_p1_dn_tag,
  output logic         sw_p1_up_req,
  output logic [6:0]   sw_p1_up_beats,
  input  logic         sw_p1_up_grant,
  output logic         sw_p1_up_valid,
  output logic [127:0] sw_p1_up_data,
  output logic [15:0]  sw_p1_up_keep,
  output logic         sw_p1_up_last,
  output logic [6:0]   sw_p1_up_tag,
  output logic         sw_p1_up_matched,
  output logic         sw_p1_up_cpl,
  output logic [1:0]   sw_p1_up_status,
  output logic         sw_p1_up_link_up,

  // Configuration
  input  logic [7:0]   cfg_timeout,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // Register the core reset before it fans out. Its tree reaches about 8,000
  // flops and does not fit in the port's input budget, so it starts from this
  // register and has a whole cycle. The register is cleared as soon as the
  // core reset asserts and follows its release one edge later.
  logic core_reset_n;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_reset_n <= 1'b0;
    end else begin
      core_reset_n <= 1'b1;
    end
  end

  localparam int STRETCH_CYCLES = 8;

  // Stretch the core reset before it reaches the link halves, so that a
  // two-cycle core reset is still seen by a 312.5 MHz link clock.
  logic [3:0] stretch;
  logic       core_fifo_rst_n;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      stretch <= '0;
      core_fifo_rst_n <= 1'b0;
    end else if (stretch != 4'(STRETCH_CYCLES)) begin
      stretch <= stretch + 1'b1;
      core_fifo_rst_n <= 1'b0;
    end else begin
      core_fifo_rst_n <= 1'b1;
    end
  end

  // Tick the timeout prescaler every 256 core cycles
  logic [7:0] prescale;
  logic       tick;

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      prescale <= '0;
      tick <= 1'b0;
    end else begin
      prescale <= prescale + 1'b1;
      tick <= (prescale == 8'(TIMEOUT_TICK_CYCLES - 1));
    end
  end

  // Register the timeout setting at the boundary
  logic [7:0] timeout;

  always_ff @(posedge core_clk) begin
    timeout <= cfg_timeout;
  end

  rpm_port u_port0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .core_fifo_rst_n(core_fifo_rst_n),
    .scan_en        (scan_en),
    .tick           (tick),
    .cfg_timeout    (timeout),
    .link_clk       (p0_link_clk),
    .link_rst_n     (p0_link_rst_n),
    .rx_data        (p0_rx_data),
    .rx_valid       (p0_rx_valid),
    .rx_sop         (p0_rx_sop),
    .rx_eop         (p0_rx_eop),
    .rx_ready       (p0_rx_ready),
    .rx_credit      (p0_rx_credit),
    .tx_data        (p0_tx_data),
    .tx_valid       (p0_tx_valid),
    .tx_sop         (p0_tx_sop),
    .tx_eop         (p0_tx_eop),
    .tx_ready       (p0_tx_ready),
    .sw_dn_valid    (sw_p0_dn_valid),
    .sw_dn_data     (sw_p0_dn_data),
    .sw_dn_keep     (sw_p0_dn_keep),
    .sw_dn_last     (sw_p0_dn_last),
    .sw_dn_tag      (sw_p0_dn_tag),
    .sw_up_req      (sw_p0_up_req),
    .sw_up_beats    (sw_p0_up_beats),
    .sw_up_grant    (sw_p0_up_grant),
    .sw_up_valid    (sw_p0_up_valid),
    .sw_up_data     (sw_p0_up_data),
    .sw_up_keep     (sw_p0_up_keep),
    .sw_up_last     (sw_p0_up_last),
    .sw_up_tag      (sw_p0_up_tag),
    .sw_up_matched  (sw_p0_up_matched),
    .sw_up_cpl      (sw_p0_up_cpl),
    .sw_up_status   (sw_p0_up_status),
    .sw_up_link_up  (sw_p0_up_link_up)
  );

  rpm_port u_port1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .core_fifo_rst_n(core_fifo_rst_n),
    .scan_en        (scan_en),
    .tick           (tick),
    .cfg_timeout    (timeout),
    .link_clk       (p1_link_clk),
    .link_rst_n     (p1_link_rst_n),
    .rx_data        (p1_rx_data),
    .rx_valid       (p1_rx_valid),
    .rx_sop         (p1_rx_sop),
    .rx_eop         (p1_rx_eop),
    .rx_ready       (p1_rx_ready),
    .rx_credit      (p1_rx_credit),
    .tx_data        (p1_tx_data),
    .tx_valid       (p1_tx_valid),
    .tx_sop         (p1_tx_sop),
    .tx_eop         (p1_tx_eop),
    .tx_ready       (p1_tx_ready),
    .sw_dn_valid    (sw_p1_dn_valid),
    .sw_dn_data     (sw_p1_dn_data),
    .sw_dn_keep     (sw_p1_dn_keep),
    .sw_dn_last     (sw_p1_dn_last),
    .sw_dn_tag      (sw_p1_dn_tag),
    .sw_up_req      (sw_p1_up_req),
    .sw_up_beats    (sw_p1_up_beats),
    .sw_up_grant    (sw_p1_up_grant),
    .sw_up_valid    (sw_p1_up_valid),
    .sw_up_data     (sw_p1_up_data),
    .sw_up_keep     (sw_p1_up_keep),
    .sw_up_last     (sw_p1_up_last),
    .sw_up_tag      (sw_p1_up_tag),
    .sw_up_matched  (sw_p1_up_matched),
    .sw_up_cpl      (sw_p1_up_cpl),
    .sw_up_status   (sw_p1_up_status),
    .sw_up_link_up  (sw_p1_up_link_up)
  );

  // Chains are stitched in layout, so the ports stand here unconnected
  assign scan_out = '0;

endmodule
