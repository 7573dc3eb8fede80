// One port of a slice

module rpm_port
  import rpm_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_fifo_rst_n,
  input  logic         scan_en,
  input  logic         tick,
  input  logic [7:0]   cfg_timeout,

  // Link ports
  input  logic         link_clk,
  input  logic         link_rst_n,
  input  logic [31:0]  rx_data,
  input  logic         rx_valid,
  input  logic         rx_sop,
  input  logic         rx_eop,
  output logic         rx_ready,
  output logic         rx_credit,
  output logic [31:0]  tx_data,
  output logic         tx_valid,
  output logic         tx_sop,
  output logic         tx_eop,
  input  logic         tx_ready,

  // Switch ports
  input  logic         sw_dn_valid,
  input  logic [127:0] sw_dn_data,
  input  logic [15:0]  sw_dn_keep,
  input  logic         sw_dn_last,
  input  logic [6:0]   sw_dn_tag,
  output logic         sw_up_req,
  output logic [6:0]   sw_up_beats,
  input  logic         sw_up_grant,
  output logic         sw_up_valid,
  output logic [127:0] sw_up_data,
  output logic [15:0]  sw_up_keep,
  output logic         sw_up_last,
  output logic [6:0]   sw_up_tag,
  output logic         sw_up_matched,
  output logic         sw_up_cpl,
  output logic [1:0]   sw_up_status,
  output logic         sw_up_link_up
);

  localparam int TABLE_W = ceil_log2(DESC_DEPTH);

  // Synchronize the raw link reset in both domains
  logic link_reset_n;
  logic core_link_reset_n;
  logic core_half_rst_n;

  rpm_reset_sync u_link_reset_sync (
    .clk      (link_clk),
    .rst_raw_n(link_rst_n),
    .rst_n    (link_reset_n)
  );

  rpm_reset_sync u_core_link_reset_sync (
    .clk      (core_clk),
    .rst_raw_n(link_rst_n),
    .rst_n    (core_link_reset_n)
  );

  assign core_half_rst_n = core_fifo_rst_n && core_link_reset_n;

  // Rx rate FIFO, link to core
  logic        rx_wr_en;
  logic [63:0] rx_wr_data;
  logic        rx_wr_eop;
  logic        rx_wr_one;
  logic [6:0]  rx_wr_used;
  logic        rx_link_run;
  logic        rx_link_clear;
  logic        rx_rd_en;
  logic [63:0] rx_rd_data;
  logic        rx_rd_eop;
  logic        rx_rd_one;
  logic [6:0]  rx_rd_avail;
  logic        rx_core_run;
  logic        rx_reload;
  logic        rx_busy;

  rpm_rate_fifo #(
    .LINK_WRITES(1'b1)
  ) u_rx_fifo (
    .wr_clk    (link_clk),
    .wr_rst_n  (link_reset_n),
    .wr_en     (rx_wr_en),
    .wr_data   (rx_wr_data),
    .wr_eop    (rx_wr_eop),
    .wr_one    (rx_wr_one),
    .wr_used   (rx_wr_used),
    .wr_run    (rx_link_run),
    .wr_clear  (rx_link_clear),
    .wr_reload (),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_half_rst_n),
    .rd_en     (rx_rd_en),
    .rd_data   (rx_rd_data),
    .rd_eop    (rx_rd_eop),
    .rd_one    (rx_rd_one),
    .rd_avail  (rx_rd_avail),
    .rd_run    (rx_core_run),
    .rd_clear  (),
    .rd_reload (rx_reload),
    .core_hold (rx_busy)
  );

  // Tx rate FIFO, core to link
  logic        tx_wr_en;
  logic [63:0] tx_wr_data;
  logic        tx_wr_eop;
  logic        tx_wr_one;
  logic [6:0]  tx_wr_used;
  logic        tx_core_run;
  logic        tx_core_clear;
  logic        tx_rd_en;
  logic [63:0] tx_rd_data;
  logic        tx_rd_eop;
  logic        tx_rd_one;
  logic [6:0]  tx_rd_avail;
  logic        tx_link_run;
  logic        tx_link_clear;

  rpm_rate_fifo #(
    .LINK_WRITES(1'b0)
  ) u_tx_fifo (
    .wr_clk    (core_clk),
    .wr_rst_n  (core_half_rst_n),
    .wr_en     (tx_wr_en),
    .wr_data   (tx_wr_data),
    .wr_eop    (tx_wr_eop),
    .wr_one    (tx_wr_one),
    .wr_used   (tx_wr_used),
    .wr_run    (tx_core_run),
    .wr_clear  (tx_core_clear),
    .wr_reload (),
    .rd_clk    (link_clk),
    .rd_rst_n  (link_reset_n),
    .rd_en     (tx_rd_en),
    .rd_data   (tx_rd_data),
    .rd_eop    (tx_rd_eop),
    .rd_one    (tx_rd_one),
    .rd_avail  (tx_rd_avail),
    .rd_run    (tx_link_run),
    .rd_clear  (tx_link_clear),
    .rd_reload (),
    .core_hold (1'b0)
  );

  // Port state in the core domain
  logic link_down;

  always_ff @(posedge core_clk) begin
    link_down <= !core_rst_n || !rx_core_run || !tx_core_run;
  end

  // Rx link half
  logic [9:0] returned_beats;
  logic [5:0] returned_descs;
  logic [9:0] returned_beats_at_link;
  logic [5:0] returned_descs_at_link;

  rpm_rx_link u_rx_link (
    .clk           (link_clk),
    .rst_n         (link_reset_n),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .rx_sop        (rx_sop),
    .rx_eop        (rx_eop),
    .rx_ready      (rx_ready),
    .rx_credit     (rx_credit),
    .fifo_wr_en    (rx_wr_en),
    .fifo_wr_data  (rx_wr_data),
    .fifo_wr_eop   (rx_wr_eop),
    .fifo_wr_one   (rx_wr_one),
    .fifo_used     (rx_wr_used),
    .fifo_run      (rx_link_run),
    .fifo_clear    (rx_link_clear),
    .tx_fifo_run   (tx_link_run),
    .returned_beats(returned_beats_at_link),
    .returned_descs(returned_descs_at_link)
  );

  rpm_gray_sync #(
    .WIDTH(10)
  ) u_returned_beats (
    .src_clk  (core_clk),
    .src_count(returned_beats),
    .dst_clk  (link_clk),
    .dst_count(returned_beats_at_link)
  );

  rpm_gray_sync #(
    .WIDTH(6)
  ) u_returned_descs (
    .src_clk  (core_clk),
    .src_count(returned_descs),
    .dst_clk  (link_clk),
    .dst_count(returned_descs_at_link)
  );

  // Rx core side
  logic         beat_push;
  logic [127:0] beat_data;
  logic         beat_last;
  logic [1:0]   beat_words;
  logic         beat_abort;
  logic         beat_written;
  logic         header_valid;
  logic [6:0]   header_device;
  logic [3:0]   header_endpoint;
  logic         header_matchable;
  logic         header_completes;
  logic [1:0]   header_status;

  rpm_rx_assemble u_rx_assemble (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .fifo_rd_en      (rx_rd_en),
    .fifo_rd_data    (rx_rd_data),
    .fifo_rd_eop     (rx_rd_eop),
    .fifo_rd_one     (rx_rd_one),
    .fifo_rd_avail   (rx_rd_avail),
    .fifo_run        (rx_core_run),
    .busy            (rx_busy),
    .beat_push       (beat_push),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_words      (beat_words),
    .beat_abort      (beat_abort),
    .beat_written    (beat_written),
    .header_valid    (header_valid),
    .header_device   (header_device),
    .header_endpoint (header_endpoint),
    .header_matchable(header_matchable),
    .header_completes(header_completes),
    .header_status   (header_status)
  );

  logic                  result_valid;
  logic                  result_matched;
  logic [6:0]            result_tag;
  logic                  result_cpl;
  logic [1:0]            result_status;
  logic [TABLE_W-1:0]    result_slot;
  logic [DESC_DEPTH-1:0] answering;
  logic                  commit_valid;
  logic [TABLE_W-1:0]    commit_slot;
  logic                  abort_valid;
  logic [TABLE_W-1:0]    abort_slot;
  logic                  notice_valid;
  logic [6:0]            notice_tag;
  logic [1:0]            notice_status;
  logic [6:0]            notice_device;
  logic                  notice_direction;
  logic [3:0]            notice_endpoint;
  logic                  notice_pending;
  logic                  head_valid;
  logic [6:0]            head_beats;
  logic                  grant;
  logic                  up_valid;
  logic [127:0]          up_data;
  logic [15:0]           up_keep;
  logic                  up_last;
  logic [6:0]            up_tag;
  logic                  up_matched;
  logic                  up_cpl;
  logic [1:0]            up_status;

  rpm_rx_buffer u_rx_buffer (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .beat_push       (beat_push),
    .beat_data       (beat_data),
    .beat_last       (beat_last),
    .beat_words      (beat_words),
    .beat_abort      (beat_abort),
    .beat_written    (beat_written),
    .result_valid    (result_valid),
    .result_matched  (result_matched),
    .result_tag      (result_tag),
    .result_cpl      (result_cpl),
    .result_status   (result_status),
    .result_slot     (result_slot),
    .answering       (answering),
    .commit_valid    (commit_valid),
    .commit_slot     (commit_slot),
    .abort_valid     (abort_valid),
    .abort_slot      (abort_slot),
    .notice_pending  (notice_pending),
    .notice_valid    (notice_valid),
    .notice_tag      (notice_tag),
    .notice_status   (notice_status),
    .notice_device   (notice_device),
    .notice_direction(notice_direction),
    .notice_endpoint (notice_endpoint),
    .head_valid      (head_valid),
    .head_beats      (head_beats),
    .grant           (grant),
    .up_valid        (up_valid),
    .up_data         (up_data),
    .up_keep         (up_keep),
    .up_last         (up_last),
    .up_tag          (up_tag),
    .up_matched      (up_matched),
    .up_cpl          (up_cpl),
    .up_status       (up_status),
    .reload          (rx_reload),
    .returned_beats  (returned_beats),
    .returned_descs  (returned_descs)
  );

  // Switch boundary
  logic         dn_valid;
  logic [127:0] dn_data;
  logic [15:0]  dn_keep;
  logic         dn_last;
  logic [6:0]   dn_tag;

  rpm_slice_north u_north (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .sw_dn_valid  (sw_dn_valid),
    .sw_dn_data   (sw_dn_data),
    .sw_dn_keep   (sw_dn_keep),
    .sw_dn_last   (sw_dn_last),
    .sw_dn_tag    (sw_dn_tag),
    .sw_up_req    (sw_up_req),
    .sw_up_beats  (sw_up_beats),
    .sw_up_grant  (sw_up_grant),
    .sw_up_valid  (sw_up_valid),
    .sw_up_data   (sw_up_data),
    .sw_up_keep   (sw_up_keep),
    .sw_up_last   (sw_up_last),
    .sw_up_tag    (sw_up_tag),
    .sw_up_matched(sw_up_matched),
    .sw_up_cpl    (sw_up_cpl),
    .sw_up_status (sw_up_status),
    .sw_up_link_up(sw_up_link_up),
    .dn_valid     (dn_valid),
    .dn_data      (dn_data),
    .dn_keep      (dn_keep),
    .dn_last      (dn_last),
    .dn_tag       (dn_tag),
    .head_valid   (head_valid),
    .head_beats   (head_beats),
    .grant        (grant),
    .up_valid     (up_valid),
    .up_data      (up_data),
    .up_keep      (up_keep),
    .up_last      (up_last),
    .up_tag       (up_tag),
    .up_matched   (up_matched),
    .up_cpl       (up_cpl),
    .up_status    (up_status),
    .link_up      (!link_down)
  );

  // Tx core side
  logic               alloc_valid;
  logic [6:0]         alloc_tag;
  logic [6:0]         alloc_device;
  logic [3:0]         alloc_endpoint;
  logic               alloc_direction;
  logic               alloc_no_response;
  logic [TABLE_W-1:0] alloc_slot;
  logic               write_valid;
  logic [127:0]       write_data;
  logic               desc_push;
  logic [6:0]         desc_beats;
  logic [1:0]         desc_words;
  logic [TABLE_W-1:0] desc_slot;
  logic               desc_cut;

  rpm_tx_strip u_tx_strip (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .dn_valid         (dn_valid),
    .dn_data          (dn_data),
    .dn_keep          (dn_keep),
    .dn_last          (dn_last),
    .dn_tag           (dn_tag),
    .link_down        (link_down),
    .alloc_valid      (alloc_valid),
    .alloc_tag        (alloc_tag),
    .alloc_device     (alloc_device),
    .alloc_endpoint   (alloc_endpoint),
    .alloc_direction  (alloc_direction),
    .alloc_no_response(alloc_no_response),
    .alloc_slot       (alloc_slot),
    .write_valid      (write_valid),
    .write_data       (write_data),
    .desc_push        (desc_push),
    .desc_beats       (desc_beats),
    .desc_words       (desc_words),
    .desc_slot        (desc_slot),
    .desc_cut         (desc_cut)
  );

  logic               left_valid;
  logic               flush_valid;
  logic [TABLE_W-1:0] event_slot;
  logic               read_allow;
  logic               tx_beat_valid;
  logic [127:0]       tx_beat_data;
  logic               tx_beat_last;
  logic [1:0]         tx_beat_words;
  logic               tx_beat_abort;

  rpm_tx_buffer u_tx_buffer (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .write_valid(write_valid),
    .write_data (write_data),
    .desc_push  (desc_push),
    .desc_beats (desc_beats),
    .desc_words (desc_words),
    .desc_slot  (desc_slot),
    .desc_cut   (desc_cut),
    .link_down  (link_down),
    .left_valid (left_valid),
    .flush_valid(flush_valid),
    .event_slot (event_slot),
    .read_allow (read_allow),
    .beat_valid (tx_beat_valid),
    .beat_data  (tx_beat_data),
    .beat_last  (tx_beat_last),
    .beat_words (tx_beat_words),
    .beat_abort (tx_beat_abort)
  );

  rpm_tx_unpack u_tx_unpack (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .beat_valid  (tx_beat_valid),
    .beat_data   (tx_beat_data),
    .beat_last   (tx_beat_last),
    .beat_words  (tx_beat_words),
    .beat_abort  (tx_beat_abort),
    .read_allow  (read_allow),
    .fifo_wr_en  (tx_wr_en),
    .fifo_wr_data(tx_wr_data),
    .fifo_wr_eop (tx_wr_eop),
    .fifo_wr_one (tx_wr_one),
    .fifo_used   (tx_wr_used),
    .fifo_run    (tx_core_run)
  );

  // Tx link half
  logic [5:0] sent_count;
  logic [5:0] sent_count_at_core;

  rpm_tx_link u_tx_link (
    .clk          (link_clk),
    .scan_en      (scan_en),
    .fifo_rd_en   (tx_rd_en),
    .fifo_rd_data (tx_rd_data),
    .fifo_rd_eop  (tx_rd_eop),
    .fifo_rd_one  (tx_rd_one),
    .fifo_rd_avail(tx_rd_avail),
    .fifo_run     (tx_link_run),
    .fifo_clear   (tx_link_clear),
    .rx_fifo_run  (rx_link_run),
    .tx_data      (tx_data),
    .tx_valid     (tx_valid),
    .tx_sop       (tx_sop),
    .tx_eop       (tx_eop),
    .tx_ready     (tx_ready),
    .sent_count   (sent_count)
  );

  rpm_gray_sync #(
    .WIDTH(6)
  ) u_sent_count (
    .src_clk  (link_clk),
    .src_count(sent_count),
    .dst_clk  (core_clk),
    .dst_count(sent_count_at_core)
  );

  // Outstanding transactions
  rpm_outstanding u_outstanding (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .tick             (tick),
    .cfg_timeout      (cfg_timeout),
    .link_down        (link_down),
    .alloc_valid      (alloc_valid),
    .alloc_tag        (alloc_tag),
    .alloc_device     (alloc_device),
    .alloc_endpoint   (alloc_endpoint),
    .alloc_direction  (alloc_direction),
    .alloc_no_response(alloc_no_response),
    .alloc_slot       (alloc_slot),
    .left_valid       (left_valid),
    .flush_valid      (flush_valid),
    .event_slot       (event_slot),
    .sent_count       (sent_count_at_core),
    .sent_clear       (tx_core_clear),
    .header_valid     (header_valid),
    .header_device    (header_device),
    .header_endpoint  (header_endpoint),
    .header_matchable (header_matchable),
    .header_completes (header_completes),
    .header_status    (header_status),
    .result_valid     (result_valid),
    .result_matched   (result_matched),
    .result_tag       (result_tag),
    .result_cpl       (result_cpl),
    .result_status    (result_status),
    .result_slot      (result_slot),
    .answering        (answering),
    .commit_valid     (commit_valid),
    .commit_slot      (commit_slot),
    .abort_valid      (abort_valid),
    .abort_slot       (abort_slot),
    .notice_pending   (notice_pending),
    .notice_valid     (notice_valid),
    .notice_tag       (notice_tag),
    .notice_status    (notice_status),
    .notice_device    (notice_device),
    .notice_direction (notice_direction),
    .notice_endpoint  (notice_endpoint)
  );

endmodule
